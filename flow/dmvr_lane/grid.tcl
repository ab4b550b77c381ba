# Lane power grid

# Rails on M1, doubled on M2 as in the kit's grid, and straps on M5 and M6.
# The M6 straps are the lane's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(GRID_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Place M5 straps every 2.7 um, since each stack from M2 has one or two cuts
# and a leaf clock buffer between straps 5.4 um apart dropped over 3 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the macros' M4 supply pins with M5 straps at 1.08 um. With the core
# straps alone each 32x46 macro met one strap of each rail, and its few vias
# gave the worst drop of the lane. The grid's keep-out is narrower than the
# rows' halo, so that the core straps still cross the rails beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::env(GRID_MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Lane port budgets

# Load the outputs and drive the inputs
# A script that writes the lane's timing views for the top sets
# views_without_drivers first, because the model would otherwise count the
# clock port's driver into every arc.
set_load 4.0 [all_outputs]
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the inputs
# The minimum is a fixed 25 ps in every mode, not a share of the period. It
# stands for the clock-to-output and wire of the top's launching registers at
# FF, which reached every lane pin of release 1.0 at least 33.7 ps later than
# a zero delay would.
set inputs [all_inputs -no_clocks]
set input_hold_delay 25.0
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $inputs
set_input_delay {*}$outside -min $input_hold_delay $inputs

# Budget the outputs
set scan_outputs [get_ports scan_out*]
set outputs [delete_from_list [all_outputs] $scan_outputs]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
set_output_delay {*}$outside -max [expr {$scan_output_share * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

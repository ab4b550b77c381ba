Timing constraints
==================

Each level has one SDC file for each of its four modes, which you find in
``constraints/dmvr_lane/`` and ``constraints/dmvr_top/``. A mode file sets the
core period, reads the level's clock file, adds its case analysis and then
reads the port file, which must come after the clocks, the case analysis and
the loads because the port budgets are measured from the mean clock arrival at
the registers (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). Times are in
ps and loads in fF, the units of the ASAP7 libraries. The sign-off
configurations ``signoff/dmvr_lane.toml`` and ``signoff/dmvr_top.toml`` name
these files and hold the limits that the project sets itself.

Clocks
------

Every clock is created on the port of its name. Setup uncertainty is 28 ps
and hold uncertainty 8 ps on every clock in every mode. Cells and nets are
derated by 5% early and late. The register-file macros have one typical
timing view for all corners, so their cell delays are derated by 10% each
way at the lane. At the top the macros sit inside the lane's timing views and
are not seen.

Every mode of both levels limits the slew on the clock paths to 75 ps
(``set_max_transition -clock_path``). Sign-off holds every register clock
pin to 60 ps at the typical corner. The kit's clock buffers (``BUFx4`` to
``BUFx12``, LVT) give 1.37 to 1.53 times their typical output slew at the
slow corner over the loads of the trees, so a pin at 75 ps at SS is at most
75 / 1.37 = 55 ps at TT. The limit applies to every pin of the trees, the
buffers, clock gates and the lanes' clock pins included, and the trees are
built to meet it at SS. ``make check-clock-slew`` reads the slew at each of
these pins in every mode at SS and FF on the final netlists.

======== ============================ =========== ======================================
Clock    func, capture, bist          shift       Relation
======== ============================ =========== ======================================
``clk``  943 ps                       10,000 ps   core clock
``pclk`` 10,000 ps                    10,000 ps   asynchronous to ``clk``, in phase with it in shift
``tck``  20,000 ps                    20,000 ps   asynchronous to ``clk`` and ``pclk``
======== ============================ =========== ======================================

Modes
-----

================ ========================================================= =========================
Mode             Held by case analysis                                     Live controls
================ ========================================================= =========================
``func``         ``scan_en`` 0, ``test_mode`` 0                            ``bist_en``
``shift``        ``test_mode`` 1                                           ``scan_en``, ``bist_en``
``capture``      ``test_mode`` 1, ``scan_en`` 0                            ``bist_en``
``bist``         ``scan_en`` 0, ``test_mode`` 0, BIST select 1             none
================ ========================================================= =========================

In ``func`` the BIST select is live, so its switching into the RAM wrappers is
timed at the core clock together with the mission paths. In ``bist`` the
select is held at 1, so the macros are timed from the BIST path alone. Case
analysis stops at a register, and both levels register the select before it
reaches the multiplexers, so the register's output is held too. The lane
holds ``bist_en`` and the output of ``u_bist.select``. The top
holds the outputs of the four ``u_bist_ctrl.pair_bist_en`` registers, which
drive the lanes' ``bist_en`` pins. These flip-flops have only an inverted
output (QN), which is held at 0.

In ``shift`` the tester pulses ``clk`` and ``pclk`` in phase at 10 ns, so a
chain that passes between their flip-flops is timed as one clock, setup and
hold, and only the crossings to and from ``tck`` keep their bounds.

Lane port budgets
-----------------

The lane's ports have budgets of the project's own, in
``signoff/dmvr_lane.toml``. Every input is driven at the top by a spine
register or its repeaters, and every output goes to the result merge, so the
lane takes 40% of the period as the time outside it in each direction, in
every mode. The remaining 60% less the uncertainty (538 ps at 943 ps) is the
lane's, and the two shares add up to one period, so a lane and a top that each
meet their part meet the whole path.

The outside share is sized for the top's part of the path. Each branch
register of the input spine feeds one pair of lanes, over up to 250 um as the
plan places spine stages. With BUFx12 repeaters every 150 um, the pitch that
the specification derives (section Spine repeaters), the SS tables and the
platform's wire estimate (32 ohm/um, 0.17 fF/um) give about 60 ps per 100 um,
so the register's clock-to-output, the wire and 25 ps of skew between the top's
and the lane's registers come to about 230 ps, against 377 ps. The result
merge ORs the two lanes of a pair into a register beside them, which comes to
about 160 ps. Inside, the lane registers its inputs at the west edge and drives its
outputs from registers at the east edge, so it needs about 80 ps of its 538.
These figures are estimates from the library tables, not from a layout.

Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry 4 fF, the driver
and load of the top's specification, which match a repeater placed in the
channel next to each pin. The minimum output delay is 0.

Every input has a minimum delay of 25 ps in every mode. Each lane input is
launched by a register of the top (a branch register of the input spine, a
valid register of the dealer, the last stage of the reset pipeline or a
register of the BIST controller), so it cannot change before that register's
clock edge, clock-to-output and wire have passed. The lane counts the
minimum from the early clock arrival at its register nearest the mean
arrival, and times the capturing register late with no common path to
credit. With a minimum of 0 it put 1,038 hold buffers behind its inputs, in
its densest part.

The figure comes from the final netlists and sign-off parasitics of release
1.0 (``lane-7`` and ``top-7``, rebuilt unchanged as ``closure-2``). At each
of the 5,416 loads of the eight lanes' input pins, the hold slack of the
flat top was compared with the lane's own hold slack at the same load under
a minimum of 0, in every mode at FF and SS. The difference is the minimum
input delay that the top delivered. The least is 33.7 ps, at FF and in
every mode, on ``win_data[233]`` of ``u_lane_2``, which
``u_input_spine.branch_win_data[1257]`` launches and ``u_input.row_l1[3]``
captures. Its terms at FF, rounded, are these:

================================================================ =========
Term                                                             ps
================================================================ =========
branch register clock, early                                     344.0
lane register clock, late                                        381.3
common-path credit, above ``clkbuf_2_0_0_clk``                   +8.5
skew across the boundary                                         -28.8
skew that the lane's own check charges (127.5 early, 150.8 late) +23.3
clock-to-output of the branch register, inverter and wire        +38.8
less the modelled driver of the lane's own check                 -0.3
lane path from the pin, flat against alone                       +0.8
delivered minimum input delay                                    33.7
================================================================ =========

The top balances its tree against the lanes' clock-tree latency from their
timing views, so at nominal delay the two registers see the edge within
about 1 ps. The derates make the skew. Below the common point the launching
clock has 275.5 ps of early delay and the capturing clock 304.3 ps of late
delay (166.6 ps in the top and 137.7 ps in the lane), and the 5% derate
takes 14.5 ps from each. The lane's own check already charges 23.3 ps of
that skew between its budget point and this register, so the top adds
5.5 ps, and the branch register's clock-to-output and wire leave 33.7 ps.

============================ ===== =========== ============ ===========
Inputs                       Bits  Least at FF Median at FF Least at SS
============================ ===== =========== ============ ===========
``win_data``                 3,888 33.7 ps     132.7 ps     83.2 ps
``org_data``                 1,280 47.2 ps     142.7 ps     91.3 ps
``rst_n``                    8     45.4 ps     104.6 ps     88.5 ps
``win_valid``, ``org_valid`` 16    68.6 ps     158.3 ps     141.3 ps
``bist_*``                   88    58.7 ps     157.9 ps     114.3 ps
``scan_en`` (shift)          8     137.6 ps    543.7 ps     265.0 ps
``scan_in`` (shift)          128   5,022 ps    5,189 ps     5,053 ps
============================ ===== =========== ============ ===========

Bits count the pins of all eight lanes. The figures are the same in every
mode in which a port is timed, and only three pins, all in ``u_lane_2``, lie
under 40 ps at FF. The scan inputs come from lockup latches that open on the
low phase, so in shift they change half a period late, and outside shift the
top holds those paths false. The slow corner delivers at least 83.2 ps, so
the fast corner binds.

The lane takes 25 ps of the 33.7 ps and leaves 8.7 ps for its own changes.
A rebuilt lane moves its budget point against the latency in its views,
to which the top balances, and its port buffers and input wires move with
placement. The lane's views do not carry this budget, because their hold
arcs come from the lane's registers and paths alone, so the top's hold
repair sees the real requirement at each pin. A top that meets hold against
the views therefore meets the lane's budget, and where it delivers less than
25 ps at some pin it pads the spine in front of that pin.

The lane and top rebuilt with this budget (runs ``inhold-lane`` and
``inhold-top``) moved the budget point by 0.3 ps at FF, and the rebuilt top
delivered at least 36.3 ps (``win_data[3]`` of ``u_lane_2``) without a hold
buffer in front of any lane pin. On that bit the flat netlist and the lane's
views give hold slacks of +30.95 and +31.43 ps at FF. The lane kept 437 hold
buffers behind its inputs, against 1,038 in release 1.0, because its own
check still charges the skew between its budget point and its input
registers, the flip-flops' hold, the hold uncertainty and the flow's hold
margin. The figures of this section were measured in analysis sessions of
the layout tool's timer, which are not part of the flow.

Scan outputs in ``func``, ``capture`` and ``bist`` have an outside share of 10%
(94 ps). Each chain segment ends in a lockup latch that opens on the low phase,
so the path to ``scan_out`` starts at the falling edge (471 ps) and needs about
90 ps more to reach the east pin. A 40% share would leave it no margin. The
tester compares ``scan_out`` only while shifting, where the share is 40% of
10 ns.

================== ===================== ========================= ===============
Ports              Modes                 Outside share (min, max)  At 943 ps
================== ===================== ========================= ===============
every input        all                   25 ps, 40%                25 ps, 377 ps
every output       all                   0, 40%                    0, 377 ps
``scan_out``       func, capture, bist   0, 10%                    0, 94 ps
================== ===================== ========================= ===============

Top port budgets
----------------

The window, original, result and APB budgets, the shift share of 40%, the
BUFx4_ASAP7_75t_R driver and the 4 fF load are the specification's, in the
locked ``signoff/dmvr_top.limits.toml``. The TAP ports and the scan ports in the
modes at functional periods have budgets of the project's own, in
``signoff/dmvr_top.toml``.

The TAP gets 40% of the TCK period (8 ns) each way in every mode, the share
that the specification gives every port in shift. The tester changes TMS and
TDI on the falling edge and samples TDO on the rising edge. ``tdo`` leaves a
flip-flop on the falling edge, so 2 ns remain for it inside the top, several
times what a flip-flop and the wire to the south edge need.

At the top, ``scan_in`` takes 10% of the core period in ``func``, ``capture``
and ``bist``, and the specification's 40% in shift. Outside shift the chip
holds the scan inputs still, so the share only has to cover the pin. A chain
that starts at an APB flip-flop crosses from the core clock, whose input delay
counts from the mean core arrival of 576 ps, to a bound that ignores latency,
and with 40% the routed top of run ``top-5`` missed that path by 71 ps.
``scan_out`` takes
10%, for the reason given for the lane. At the top the path continues from
the last lane of the chain to the south edge, and must arrive by 821 ps. It
reaches the lane's pin at about 560 ps, which leaves about 260 ps for the
wire, enough when every chain ends in a lane of the south row. ``scan_en`` and
``test_mode`` are held by case analysis except ``scan_en`` in shift, where the
specification's 40% applies.

=============================================== ===================== ============ ===========
Ports                                           Modes                 Clock        Max delay
=============================================== ===================== ============ ===========
``win_*``, ``org_*`` (in)                       func, capture, bist   ``clk``      380 ps
``res_*`` (out)                                 func, capture, bist   ``clk``      420 ps
APB inputs and outputs                          all                   ``pclk``     5,000 ps
``tms``, ``tdi`` (in), ``tdo`` (out)            all                   ``tck``      8,000 ps
``scan_in`` (in)                                func, capture, bist   ``clk``      94 ps
``scan_out`` (out)                              func, capture, bist   ``clk``      94 ps
other clocked ports                             shift                 its clock    40% of its period
=============================================== ===================== ============ ===========

Every minimum delay is 0.

Crossings and asynchronous inputs
---------------------------------

Every crossing between ``clk``, ``pclk`` and ``tck`` passes a ``dmvr_sync``
synchronizer, or is a word that is loaded only under a synchronized flag.
These paths need a bound rather than a clock relation, so each direction gets
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. No clock
groups and no full false paths are used, because either would leave the paths
with no bound. The asynchronous resets are bounded in the same way. ``rst_n``
and ``presetn`` also carry a zero input delay on the clock of their domain,
because the timer reports a synchronizer's first stage that only an unclocked
port reaches as unconstrained, and the flow stops on that. The bound replaces
the setup check that this delay would give.

=============================== ======================= ============== ==================================================
From, to                        Modes                   Bound          Reason
=============================== ======================= ============== ==================================================
``clk``, ``pclk`` both ways     func, capture, bist     943 ps         one core period, the shorter of the two
``clk``, ``tck`` both ways      all                     943 ps         one functional core period in every mode
``rst_n``                       all                     core period    one period of the domain that it resets
``presetn``                     all                     10,000 ps      one APB period
``trst_n``                      all                     10,000 ps      released on a falling TCK edge, so it must arrive
                                                                       within half a TCK period
=============================== ======================= ============== ==================================================

The top's configuration lists each crossing with its scheme. The flags
(port enable and open, the snapshot request and acknowledge, the BIST request
and acknowledge and the BIST state) are synchronizers. The counter snapshot
and the BIST fail flags are qualified by those flags. ``rst_n`` and
``presetn`` are resets in ``func`` and ``bist``, each entering only its own
synchronizer. In ``shift`` and ``capture`` ``test_mode`` hands both to the
tester through the bypass, so there they are listed as held by the tester.
``trst_n`` resets the TAP controller directly, as IEEE 1149.1 expects, and is
listed with its reason.

The constraints hold no multicycle path, and two false paths inside one
clock. In shift the tester pulses ``clk`` and ``pclk`` in phase, so they are
timed as one clock, and the crossings into the first stages of the core and
APB synchronizers are held to it for hold across trees of 190 ps and 580 ps
(a 357 ps miss on ``top-5``). Those stages are off the chains, and what they
take while shifting is never observed, because every later flip-flop takes
scan data while ``scan_en`` is 1, so their hold is released in shift and
their setup stays checked.
In ``func``, ``capture`` and ``bist`` at the top, the paths through the
lanes' ``scan_in`` pins are false once the chains are stitched. They run from
one lane's lockup latch, which launches on the falling edge, over about 400 um
to the scan-data pins of the next lane's first flip-flops. The kit's scan
flip-flop checks setup on that pin whatever its enable, so without the
exception the placed top missed setup by 160 ps on these hops alone. With
``scan_en`` held at 0 the multiplexers take the functional data, and the
lane's equivalence proof of its stitched netlist, with ``scan_en`` at 0,
shows that ``scan_in`` reaches no functional output. The shift mode times the
hops at the shift clock. Every exception has its reason in a comment right
above it.

Using the constraints
---------------------

When you read these files in a tool, allow it to read ``/opt/signoff/sdc.tcl``
and load the RVT buffer library for the driver cell. Otherwise the port
budgets and drivers are lost with only a warning. Before the clock tree
``at_mean_arrival`` gives ``-clock clk`` alone, and after it a reference pin,
so read the SDC again once the tree is built. When you write the lane's timing views for
the top, set the Tcl variable ``views_without_drivers`` before you read the
SDC, so that it leaves out the input drivers. The clock port's driver would
otherwise be counted into every arc of the views. Write each corner's view in
a session of its own, and read the extracted parasitics into that session
before you write the view, because the extraction alone gives the timer no
wires and every arc would come out short.

The sign-off configurations expect these files from the flow.

======================================== ==========================================
File                                     Content
======================================== ==========================================
``build/LEVEL/1_synth.v``                synthesized netlist
``build/LEVEL/final.def``                routed layout
``build/LEVEL/final.gds``                merged GDS
``build/dmvr_lane/dmvr_lane.lef``        the lane's abstract for the top
``build/dmvr_lane/dmvr_lane_ROLE.lib``   the lane's timing view at the slow, typical
                                         and fast corner (ROLE is the corner's role)
======================================== ==========================================

What was run
------------

The early sign-off run (``signoff run CONFIG --early NETLIST``) passed sdc,
constrained and exceptions in all four modes and three corners at both levels,
on the flow's synthesized netlists (``1_synth.v``) and on its detail-placed
layouts (``5_2_detail.def``, where the taps passed too). The top was run with
the lanes as black boxes. A second run of the top with the placed lane's
estimated timing view also judged the paths into and out of the lanes. It
passed constrained and exceptions, and failed sdc only because that one view
stood in for all three corners, so the lanes looked typical-only and wanted a
10% derate.

A copy of the lane's constraints with a 30% input share, a 5% macro derate and
a misnamed select register failed sdc and exceptions on exactly those three
faults.

The crossings check first ran on the detail-placed layouts, at the top with
the placed lane's abstract and estimated view. Every entry matched its
crossings, and all passed but the core reset in ``func`` and ``bist``.
Synthesis had built the reset bypass multiplexer of ``u_reset_ctrl`` as an
OA222 with a consensus term, so ``rst_n`` still reached the root registers
while ``test_mode`` was held at 0. Since commit 96594a5 the bypass is built
from two kit cells in ``rtl/dmvr_reset_bypass.sv``, and the check passes at
both levels on the routed layouts. The lane has no crossing (runs ``lane-6``
and ``lane-7``), and at the top all 13 items pass in every mode (runs
``top-5`` and ``top-6``). Sign-off accepts the test-mode entry of the two
resets and the entry of ``trst_n`` on their written reasons, without verifying
them.

The sign-off runs timed these constraints on the routed layouts with
extracted parasitics, in every mode at the SS, TT and FF corners. The
column of ``top-7`` comes from a run of the timing checks alone, and the
others from whole runs.

================================ ============== ============== ============== ============== ==============
Figure                           ``lane-6``     ``lane-7``     ``top-5``      ``top-6``      ``top-7``
================================ ============== ============== ============== ============== ==============
worst setup slack                +35.2 ps (SS)  +42.1 ps (SS)  0 ps (SS, TT)  0 ps (SS, TT)  0 ps (SS)
worst hold slack                 +8.1 ps (FF)   +7.7 ps (FF)   +9.0 ps (FF)   +7.5 ps (FF)   +7.9 ps (FF)
setup slack in ``shift``         +885.6 ps (SS) +883.1 ps (SS) +736.7 ps (SS) +743.5 ps (SS) +739.6 ps (SS)
port skew of ``clk``             8.5 ps         12.0 ps        33.8 ps        33.7 ps        41.3 ps
clock slew at the registers (TT) 38.5 ps        39.4 ps        44.4 ps        44.9 ps        46.1 ps
================================ ============== ============== ============== ============== ==============

The top's worst setup path ends at a lockup latch that borrows time. Hold
slack is counted after the 8 ps of hold uncertainty. Sdc, constrained,
exceptions, clocks, parasitics and electrical passed in every run, and slack
passed in every mode and corner. ``lane-6``, ``top-5`` and ``top-6`` were
timed before the clock-path limit was set, and ``lane-7`` and ``top-7``
with it.

``make check-clock-slew`` reads the slew on the clock trees of the final
netlists in every mode at SS and FF. On ``lane-7`` and ``top-7`` it reads
13,621 pins in the lane and 114,512 in the flat top, and passes. The worst
pin at SS is at 62.8 ps at the top, in ``u_input_port``, and at 55.3 ps in
the lane, against 75 ps. The check fails when a level's constraints set no
clock-path limit, as it did on a copy of the lane's constraints without it.

At the top, sign-off times each lane from its timing views, not flat. The
project's own flat timing check (``make check-flat-timing``) times the top
with its lanes flattened and their parasitics. On the final netlists of
``lane-6`` and ``top-6`` it missed setup by 30.7 ps at SS, from
``u_lane_6/u_bist.bist_fail[0]`` into ``u_bist_ctrl.pair_fail[3][0]``, and
hold by 10.7 ps at FF, from the input spine into the input registers of
``u_lane_5``, where sign-off passed both paths from the views. The lane's
views had been written without the extracted wires, so every arc came out
short. The flow now reads the parasitics back before it writes a view, and
on ``lane-7`` and ``top-7`` the views and the flat netlists agree within
2 ps on both paths (``runs/flat_timing.rst``).

On the final netlists of ``lane-7`` and ``top-7`` the flat check passes in
all four modes at SS and FF, with the same uncertainty and derates as
sign-off.

=========== ========================= ========================= =============
Mode        Setup at SS               Setup past latches at SS  Hold at FF
=========== ========================= ========================= =============
``func``    0.0 ps (lockup latch)     +42.2 ps                  +7.7 ps
``shift``   +739.6 ps                 +739.6 ps                 +7.7 ps
``capture`` 0.0 ps (lockup latch)     +42.2 ps                  +7.7 ps
``bist``    0.0 ps (lockup latch)     +42.2 ps                  +7.7 ps
=========== ========================= ========================= =============

The BIST fail flags reach ``u_bist_ctrl`` with +134.6 ps of setup, so they
need neither a register stage nor a multicycle path. Past the latches the
worst setup ends inside the final filter of ``u_lane_0``. At the lanes' edges
the worst slack is +74.3 ps of setup and +45.6 ps of hold. The paths into
the register files' input pins, which the check has timed on its own since
commit dbf44f1, meet setup by at least +184.0 ps at SS (``func`` and
``capture``; +253.7 ps in ``bist``), in runs ``closure-1`` and ``closure-2``.

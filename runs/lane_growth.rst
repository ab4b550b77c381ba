Lane cell growth after placement
================================

The routed lane of run ``lane-6`` has 60,082 cells at 58.2% utilization,
against 51,594 cells at 55.1% after detailed placement, so the clock tree
and repair add 8,488 cells. Port buffers are not among them, since detailed
placement already adds the 798 port buffers. The placed figure of 50,809 in
run ``lane-3`` comes from an earlier RTL, before the chains were stitched and
the ports buffered.

``make added-cells`` counts what each stage after detailed placement adds,
by kind and by mode, and writes ``build/dmvr_lane/reports/added_cells.rpt``.
It reads ``5_2_detail.odb``, ``6_cts.odb``, ``7_1_groute.odb``,
``7_2_route.odb`` and ``8_final.odb`` and fails when one of them is missing.
A cell's kind comes from the prefix that the making command gives its name.
A hold buffer serves shift when every pin that it reaches through buffers
and inverters is a scan input, a scan enable or a scan output, and func when
it reaches none of these.

Counts
------

The stage databases of ``lane-6`` have since been rebuilt, so the counts come
from run ``growth-base``. It is the lane flow on the working tree of commit
3559a76, with the 75 ps clock-path slew limit in the lane's clock
constraints, built in ``build/h_growth/base``. Its figures equal those of
the lane database in ``build/dmvr_lane``, which was built from the same
inputs. Areas are LEF areas in um2.

====================== ========= ======= ============ ======= =======
Kind                   Mode      6_cts   7_1_groute   Cells   Area
====================== ========= ======= ============ ======= =======
clock buffer           all       668                  668     105.9
hold buffer            func      1,535   283          1,818   136.8
hold buffer            shift     3,345   1,652        4,997   299.1
hold buffer            both      64      4            68      4.1
setup rebuffer         func      219                  219     19.0
slew and load buffer   func              3            3       0.4
port buffer                                           0       0
total added                      5,831   1,942        7,773   565.4
====================== ========= ======= ============ ======= =======

Setup repair also removed 342 cells (25.7 um2) and resized 4,158, of which
2,589 changed threshold alone (+30.0 um2 in all). The lane grows from 51,582
cells (55.2%) to 59,013 (57.8%). Detailed routing and fill add no cell that
the figures count.

The hold buffers of the final netlist were then traced to their endpoints.
Scan hops between flops under different clock gates take most of them:

=============================================== =========== ===========
Endpoint the hold buffers pad                   growth-base ``lane-6``
=============================================== =========== ===========
scan hop, flops under different clock gates     4,724       5,283
scan hop, flops under one clock gate            240         256
scan input from a ``scan_in`` port              28          28
register input from an input port               1,040       1,021
register-file input                             562         539
register input from another register            149         223
mixed and other                                 140         282
all hold buffers                                6,883       7,632
=============================================== =========== ===========

Of the 13,477 flop-to-flop scan hops, 5,017 cross from one clock gate to
another. The ``lane-6`` column comes from the copy of its ``final.def``
that sign-off exported. The tracing was done with a scratch script on the
DEF, which is not part of the flow.

Cause
-----

The paths were read before hold repair by repeating the clock tree stage
on ``5_2_detail.odb`` up to setup repair. In the functional mode 4,161
endpoints lie under the hold margin of 10 ps, as the stage log reports.
The deficit is the slack that repair must add to reach the margin:

============================= ========= ======= ============ ===========
Endpoint                      Under     Under   Deficit to   Deficit to
                              10 ps     0 ps    10 ps (ps)   0 ps (ps)
============================= ========= ======= ============ ===========
scan hop, other clock gate    2,994     363     16,341       801
scan hop, same clock gate     156       18      696          41
scan input from a port        15        14      469          324
register input from a port    458       441     16,157       11,679
register-file input           399       89      3,030        349
register from register        124       7       467          4
============================= ========= ======= ============ ===========

The tree reaches the registers 262 to 277 ps after the clock pin at SS, and
the scan-hop paths split where the clock gates hang on it. Two hops of the
same length show the effect. Between two best-offset flops under different
gates the launch and capture clocks part after ``clkbuf_0_clk``, at 35.5 ps
of about 150 ps at FF, so only 4.4 ps of pessimism come back::

     1.3  139.8 ^ u_search.u_best_offset.g_offset[1].g_pass[0].finished[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.0  162.0 ^ u_search.u_best_offset.g_offset[3].g_pass[0].finished[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -4.4  165.6   clock reconvergence pessimism
            -2.9   slack (VIOLATED)

Between two row-store flops under one gate the paths share the gate and the
tree above it, and 24.2 ps come back::

     0.7  141.7 ^ u_final.u_store.g_entry[1].group[2][13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.0  166.2 ^ u_final.u_store.g_entry[1].group[3][13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -24.2  150.0   clock reconvergence pessimism
            17.1   slack (MET)

The median hop is 1.4 um long under either kind of pair, and slack does
not fall with distance, so the far hops are not the cause. The cause is
the order of the chains, which runs each band from west to east by
location alone and so crosses from gate to gate about 310 times a band.
The functional mode pads these hops as well, because the flops' scan-input
hold check does not depend on scan_en, and so its log counts most shift
buffers as functional.

The input ports come second. Their minimum input delay of 0 counts from the
early arrival of the reference register, and the capture register is timed
late with no common path to credit. At the worst input bit that is 244.3
against 284.2 ps at SS::

      0.0  244.3 v input external delay
      0.0  265.7 v u_input.row_l1[229]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      2.9  284.2 ^ u_input.row_l1[229]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  292.2   clock reconvergence pessimism
           -36.3   slack (VIOLATED)

The shifts of the line buffer and the row store are not a cause. Register
to register, only 124 data inputs lie under the margin. The register files'
50 ps of hold cost 562 buffers.

Fixes tried
-----------

Each run below took the lane from synthesis to ``8_final`` in its own folder
under ``build/h_growth`` in under 2 minutes at 4 threads. Hold and setup
are the flow's figures, in the functional mode at SS and FF on the
extracted wires. Shift hold was read on ``8_final`` with the shift
constraints and the same parasitics. Power is vectorless, at TT with an
input activity of 0.1 on the final parasitics. The flow's reports give no
power, so this figure only compares the runs. It is not the 56.4 mW that
sign-off measured on the workload.

* ``growth-margin5``: ``HOLD_MARGIN=5`` on the command line.
* ``growth-gate``: the scan stitching keeps the flops of each clock gate
  together within each band. The gates are taken in order of their mean x,
  and each runs in its own serpentine, west to east and back in turn. The
  edit was made in a copy of the flow scripts.
* ``growth-gate-margin5``: both changes.
* ``growth-skew12``: ``CLOCK_MAX_SKEW=12``. The tree builder built the same
  tree, with 14 ps of skew, and every figure equals ``growth-base``.

============================= ======== ======== ======== ==============
Figure                        base     margin5  gate     gate, margin5
============================= ======== ======== ======== ==============
cells routed                  59,013   58,762   54,977   54,875
utilization routed            57.8%    57.7%    56.8%    56.7%
clock buffers                 668      668      914      914
hold buffers, func            1,818    1,668    1,991    1,913
hold buffers, shift           4,997    4,914    516      498
placed setup slack (ps)       1.2      1.2      -58.6    -58.6
routed setup slack (ps)       36.4     35.8     28.5     29.2
routed hold slack (ps)        5.3      6.3      8.7      6.3
shift hold slack, final (ps)  6.4                9.0
scan wire, flop to flop (um)  21,246   21,246   35,859   35,859
power, vectorless (mW)        209.7    209.6    215.6
router markers                0        0        0        0
============================= ======== ======== ======== ==============

A lower margin does little. At 5 ps the clock tree stage adds 4,064 hold
buffers in place of 4,783, but after global routing the repair pads every
endpoint that meets hold narrowly by up to 0.6% of the area a pass, and
adds 2,374 buffers where it found 22 misses. The routed lane keeps 251 cells
fewer.

Stitching by clock gate removes 4,036 cells (6.8%) and a point of
utilization, and leaves more hold slack. It costs three things. The scan
wire grows by 69%. It hangs on the flops' QN nets, which also carry the
functional data, and the 196 ps slew on
``u_search.g_shared_filter.g_tap[0].vertical_near_l1`` fails placement
timing by 58.6 ps until the clock tree stage repairs it. The routed setup
slack drops by 7.9 ps. The vectorless power rises by 2.8%, from the longer
scan wire and from the 246 more clock buffers that the tree builder made on
the new placement. The floorplan check passes on the stitched chains, with
843 to 844 flops a chain.

Proposal
--------

Stitch each band gate by gate in ``flow/scan_stitch.tcl``. Before the
serpentine of each band, the band's flops are grouped by the clock gate
behind their CLK pin, the groups are sorted by their mean x, and each group
runs its own serpentine, alternately from the west and from the east. Each
band then crosses 5 to 42 gates in place of about 310. Before this is
committed, the order inside a group should follow the nearest flop, to win
back part of the scan wire, and the routed setup slack and power should be
checked again. The committed ``HOLD_MARGIN`` and ``CLOCK_MAX_SKEW`` stay as
they are. The port and register-file buffers stay too. The port budget
cannot ease while the flat hold across the lane boundary misses by 10.7 ps,
and each register-file input needs the 50 ps of hold that its Liberty
gives.

Applied in run ``lane-8`` (``runs/lane_scan_order.rst``). The groups follow
their mean x as proposed, but each runs nearest flop first with crossing
hops reversed out, not as a serpentine, which gives 24,578 um of scan wire
against the trial's 35,859. Every hop longer than 10 um gets a buffer beside
its launching flop, which keeps the scan wire off the functional nets. The
914 clock buffers of the trial came from the skew limit of 25 ps, under
which the tree builder pads the faster branches to the slowest one by
chance of placement, so the lane's ``CLOCK_MAX_SKEW`` is now 32.
``HOLD_MARGIN`` and the port and register-file buffers stay as they were.

What was not checked
--------------------

No variant went through sign-off, the capture and BIST modes were not
timed, and the scan shift simulation did not run on the regrouped chains.
The equivalence proof was not run on ``growth-gate``. The power figures rest
on default activity and on the register files' typical-only Liberty, and
are estimates. Why the tree builder made 914 buffers on the regrouped
placement against 668 was not traced in these runs. The record of run
``lane-8`` traces it.

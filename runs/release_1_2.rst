Release 1.2: the lane at 54% and its chains in placement order
==============================================================

Release 1.2 stays on the RTL frozen at 96594a5, with the same bench and
modes. It widens the lane to reach 54% placed utilization, stitches the
lane's scan bands in placement order, and changes where hold repair may
leave a delay cell. This record gives the cause and the fix of each change,
the trial layouts that decided them (``lane-13``, ``top-11``, ``top-12``)
and the whole runs of the release.

Lane outline
------------

Releases 1.0 and 1.1 placed the lane at 55.2% in an outline of 158.382 x
138.240 um, which had been sized from run ``lane-2`` before the RTL grew.
The locked die goal is now 22,500 um2, 54% of the 12,096 um2 of cells,
taps, port buffers and macros that ``lane-10`` places. The lane keeps its 64
rows and grows to 161.892 um (2,998 sites), 22,380 um2. The specification
(section Lane outline) weighs this against a taller lane and against
recovering cell area on the frozen RTL.

The floorplan check's tolerance went from 4 points to 0.5. On the placed
DEF of ``lane-10`` (release 1.1), with 1.1's settings and the new tolerance,
it fails as it must::

   FAIL utilization: 55.25% of the core, cells and macros, target 54% +/- 0.5 points
   check_floorplan: 1 failed

On ``lane-13`` it reads 54.04% and passes. The top follows by query: 430.272
x 652.320 um (280,675 um2 against the goal of 281,900 um2), the same spines
and 10.8 um channels, and bump feed points moved with the wider die.

Scan order
----------

The chain map failed on release 1.1's lane at 1.74 times a nearest-neighbour
order, because each clock gate's flip-flops ran whole and gates whose
flip-flops lie among each other swept the same ground again
(``runs/scan_tiles.rst``). The stitcher now cuts each gate's flip-flops of a
band into tiles of 5 um and takes the nearest tile next, with a penalty of
two tiles' sides for a change of gate, then untangles the whole segment
where that adds no change of gate. Run on the global places of ``lane-10``,
the new script gives exactly the figures of trial ``lane-12`` (466 gate
changes, 84 buffered hops, 20,203 um of scan wire), the order that
``runs/scan_tiles.rst`` describes. On the widened lane it gives 490 gate
changes and 78 buffered hops.

The spine planner keeps the bound of the same trial: a repeater takes only
the loads that it brings at least half a pitch nearer. On ``top-12`` it left
one load to repair.

Hold cells far from their loads
-------------------------------

On trial ``top-10``, sign-off's electrical check failed on four pins at SS
behind hold cell ``hold25164``, an HB2xp67 that drove 101 um of wire to
``u_result_merge.pair_data[0][99]`` with 390.5 ps of slew against 320 ps.
The stage databases of ``top-10`` show where it came from. The cell first
appears on the global routes, 0.3 um from its driver, an OR2x4 of the result
merge whose only load was that flop. Hold repair had put the delay cell
beside the driver, and the weak cell then drove the whole wire that the
strong gate had driven. Five more hold cells of ``top-10`` stood 96 to 112
um from their loads, and release 1.1's ``top-9`` had four over 40 um
(``hold25314`` at 106 um), which passed sign-off narrowly.

After every hold repair the flow now moves each hold cell that lies further
than ``HOLD_CELL_REACH`` (10 um) from its loads to the middle of those
loads, a chain of hold cells as one, out of any macro's halo, and detailed
placement legalizes it. The wire then goes back to the driver that carried
it before the repair, whose slew the repair of rules had already met. The
ECO stage does the same after its hold repair, and frees the delay cells
for hold repair alone, as the other stages do, instead of for its setup
repair too.

============================================ ============= =============
Hold cells over the reach, final database    ``top-10``    ``top-12``
============================================ ============= =============
10 to 40 um                                  5             0
40 to 80 um                                  1             0
80 um and more                               6             0
moved by the flow (clock tree, global route) none          0, 5
============================================ ============= =============

Buffers that hold repair sized into delay cells stay where they stand. On
``top-12`` the input port buffers sized to HB1xp67 drive up to 92 um
(``input10415``), as on ``top-9`` (93 um), whose electrical check passed.

The shift pass of hold repair
-----------------------------

The first top on the widened lane (``top-11``) routed with 40,466 of its
own cells against 28,721 on ``top-9``. In its clock tree stage the shift
pass of hold repair could not pad every end, found the worst setup slack
at -4.1 ns, and handed the setup misses to setup repair, which inserted
16,415 buffers (the layout tool's lines stand in its README, section Log
excerpts).

Hold repair runs a functional pass and then a shift pass, and the shift
constraints were read over the functional ones. Exceptions between clocks
are kept across such a read, so the functional bound of 943 ps on the APB
crossings still held ``scan_en`` (an input at 4.0 ns in shift) to the
``pclk`` flip-flops' scan enables, 4.1 ns short. Sign-off reads each mode's
constraints alone and never saw these misses. Two shift hold ends, the scan
enable of ``u_reset_ctrl.lane_rst_n[4]`` and ``scan_out[0]``, could not be
padded on the new geometry, and repair then handed the pass's setup misses
to setup repair. The earlier tops had padded every shift end, so the
phantom misses stayed unread. The shift pass now deletes the functional
clocks, and with them every exception between clocks, before it reads the
shift constraints, and does the same before the functional ones come back.
``top-12`` pads all 84 shift ends with 18 hold cells and routes with 28,648
cells.

A functional exception on pins rather than clocks, the false path through
the lanes' scan inputs, still stays in the flow's shift pass, so the top's
hops into the lanes are padded for shift only by the ECO stage, which reads
each mode alone.

Before and after, flow figures
------------------------------

Flow figures are those of the final database and of ``make added-cells``.

The lane

=============================== ================== ==================
Figure                          ``lane-10`` (1.1)  ``lane-13``
=============================== ================== ==================
outline (um)                    158.382 x 138.240  161.892 x 138.240
placed cells                    51,847 (55.25%)    51,680 (54.04%)
routed cells                    54,047 (56.4%)     54,393 (55.3%)
added after placement           2,522              3,223
clock buffers                   545                603
hold buffers, func              1,183              1,363
hold buffers, shift             504                749
hold buffers, both modes        22                 34
setup rebuffers and remaps      263                468
slew and load buffers           5                  6
scan branch buffers             267                78
gate changes                    299                490
scan wire at stitching (um)     24,578             20,543
scan wire, routed (um)          26,607             23,125
chain map, worst segment        1.74 (fails)       1.39 (passes)
flow setup and hold             +35.5, +9.8 ps     +32.8, +9.6 ps
=============================== ================== ==================

The 245 more shift hold buffers follow the 191 more gate changes, and the
189 fewer branch buffers come from the shorter scan wire. The repair
at the clock tree remapped 181 cones of logic for setup, which it had not
done on ``lane-10``.

The top (its own cells)

=============================== ================== ==================
Figure                          ``top-9`` (1.1)    ``top-12``
=============================== ================== ==================
outline (um)                    423.360 x 652.320  430.272 x 652.320
routed cells                    28,721             28,648
added after the scan swap       15,390             15,205
spine repeaters                 6,029              6,022
hold buffers, func              3,579              3,240
hold buffers, shift             501                522
slew and load buffers           2,999              3,046
setup rebuffers and remaps      952                1,037
clock buffers                   311                318
port buffers                    970                971
top shares of the chain map     0.81 to 1.13       0.79 to 1.11
flow setup and hold             +66.3, +13.1 ps    -0.0, +13.1 ps
=============================== ================== ==================

The flow's setup figure of the top ends at a lockup latch that borrows, as
on ``top-8`` and the tops before it.

Record run
----------

A fresh clone of commit 0886fa2, with ``build/`` a link to an empty folder,
ran::

    make signoff SIGNOFF_RUN_JOBS=11

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
level with ``--record``, ran every own check on the final netlists, the
chain map among them, and wrote the hand-off views. Its last line was ``PASS
signoff``. The final DEFs equal those of ``lane-13`` and ``top-12`` byte for
byte. The landing checks ran beside it on the same machine for its first
half hour.

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-26 00:16:14
lane to GDS and its views        00:20:23             4.2
top to GDS, on the lane's views  00:33:37             13.2
lane's sign-off, beside the      00:50:10             29.8
top's layout
top's sign-off                   02:50:39             120.5
own checks and hand-off views    03:00:06             9.5
================================ ==================== =========

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9617.3 wire_length_um=3.5311e+05 power_mw=55.699 period_ns=0.943 setup_slack_ns=0.042585 hold_slack_ns=0.00918 timed_endpoints=1.2632e+05 exceptions=9 excepted_endpoints=0
   SIGNOFF PASS dmvr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4192.8 wire_length_um=1.4041e+06 power_mw=471.95 period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.012359 timed_endpoints=71342 exceptions=24 excepted_endpoints=3086 max_delays_ns=10.943

A few of the top's lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2776 s
   PASS  power        5 of 5 items passed, 4348 s
   PASS  electrical   25 of 25 items passed, 4521 s
   PASS  slack        84 of 84 items passed, 4522 s
   PASS  ir           2 of 2 items passed, 5836 s
   PASS  clocks       44 of 44 items passed, 6700 s

The electrical check passes on the top, where trial ``top-10`` failed on
four pins. Hold at FF reads +12.4 ps in all four modes (+7.6 ps on
``top-9``). The flow's timer, given sign-off's FF parasitics of the same
layout, reads +12.4 ps in ``func`` where the flow's own extraction reads
+13.1 ps, so on this tree the extraction gap is 0.7 ps (5.5 ps on
``top-9``). The top's hold stands above the 7.5 ps target, so the
extractions were not traced further and ``ECO_HOLD_MARGIN`` stays at 13 ps.
The DRC deck ran on sampled windows, 48 of the lane's 238 and 581 of the
top's 2,904.

The own checks (``make -k check-all``) passed on the netlists and parasitics
that sign-off wrote:

.. code-block:: text

   PASS check-reset-x
   PASS check-bist
   check-scan-shift: 16 chains of 7077 to 7078 flops (0.01% apart), 113242 in all, 145 lockup latches
   PASS check-scan-shift
   check-vt: dmvr_lane: SLVT 8.57% of cells (at most 35%) pass
   check-vt: dmvr_top: SLVT 4.87% of cells (at most 35%) pass
   VDD      signed off    0.184    0.970        1.442     3.00 pass
   VSS      signed off    0.165    1.114        1.599     3.00 pass
   func     SS        0.0000    0.0387    0.0253      0.000      0.000     0.0370  hold_out_of/u_lane_2 (26 s) pass
   func     FF        0.1625    0.3093    0.0092      0.000      0.000     0.0230  hold_into/u_lane_5 (24 s) pass
   check-clock-slew: dmvr_top func SS: 114510 clock pins, 0 over the limit, least margin 0.0138 ns at u_lane_0/u_final.u_row_l1.row[13][0]$_DFF_P_/CLK (clk) (23 s) pass
   PASS chain_report: lengths 0.014% apart, scan wire at most 1.39 times a nearest-neighbour order, the top's own share at most 1.11

Flat timing reads +38.7 ps of setup at flip-flops past the lockup latches
and +9.2 ps of hold at FF, in all four modes. The IR report
(``runs/ir_report.rst``) and the chain map (``doc/chains``) were
regenerated from these layouts.

Release run
-----------

A fresh clone of commit e3dc71b, which holds the record above in
``runs/signoff.csv`` and the design and flow of 0886fa2, with ``build/`` a
link to an empty folder, ran::

    make signoff RELEASE=1 SIGNOFF_RUN_JOBS=11

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
level with ``--release``, ran every own check on the final netlists and
wrote the hand-off views. Its last line was ``PASS signoff``. The final
DEFs equal those of the record run byte for byte, and so those of
``lane-13`` and ``top-12``. The landing checks ran beside it for its first
half hour. The run took 185 minutes in all.

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-26 03:03:02
lane to GDS and its views        03:06:36             3.6
top to GDS, on the lane's views  03:19:22             12.8
lane's sign-off, beside the      03:37:17             30.7
top's layout
top's sign-off                   05:57:10             139.9
own checks and hand-off views    06:08:20             11.2
================================ ==================== =========

Both reports say ``release: true`` and list no check as not run:

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9617.3 wire_length_um=3.5311e+05 power_mw=55.699 period_ns=0.943 setup_slack_ns=0.042585 hold_slack_ns=0.00918 ...
   SIGNOFF PASS dmvr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4192.8 wire_length_um=1.4041e+06 power_mw=471.95 period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.012359 ...

The record check passed 17 of 17 items in the lane and 18 of 18 at the top:
every figure equals the one that the record run wrote to
``runs/signoff.csv``. The mutant bars, which a release run draws from the
top-level bench alone, passed at 27 of 30 and 18 of 20 in the lane and at
28 of 30 and 18 of 20 at the top. Every own check passed with
the same figures as in the record run, the chain map included.

Before and after, sign-off
--------------------------

Release 1.1's figures are those of its record run (``record-1.1``), which
its release run matched.

========================== ==================== ====================
Figure                     1.1 (``record-1.1``) 1.2 (``record-1.2``)
========================== ==================== ====================
lane outline (um2)         21,894.7             22,380
top outline (um2)          276,166              280,675
lane placed utilization    55.25%               54.04%
lane routed utilization    56.4%                55.3%
lane routed cells          54,047               54,393
lane shift hold buffers    504 (+22 both)       749 (+34 both)
top's added cells          15,390               15,205
lane setup, SS             +42.9 ps             +42.6 ps
top setup past the latches +42.6 ps             +38.7 ps
lane hold, FF              +9.0 ps              +9.2 ps
top hold, FF               +7.6 ps              +12.4 ps
flat hold, FF              +7.5 ps              +9.2 ps
clock-path slew, SS        58.3 ps              61.2 ps
lane power (TT, estimate)  55.59 mW             55.70 mW
whole power (TT, estimate) 471.09 mW            471.95 mW
summed IR, VDD and VSS     1.89%, 2.00%         1.44%, 1.60%
lane IR, VDD and VSS       0.22%, 0.20%         0.18%, 0.17%
top IR, VDD and VSS        1.29%, 1.40%         0.97%, 1.11%
lane scan wire, routed     26,607 um            23,125 um
chain map, lane segments   1.74 (fails)         1.39 (passes)
chain map, top shares      0.81 to 1.13         0.79 to 1.11
SLVT, lane and top         10.62%, 5.14%        8.57%, 4.87%
make signoff               193 min              164 min
========================== ==================== ====================

Setup and hold by mode, from sign-off's timing reports of ``record-1.2``
(ps, setup at SS, hold at SS and FF):

========= =============== ============== ============= =============== ============== =============
Mode      Lane setup      Lane hold SS   Lane hold FF  Top setup       Top hold SS    Top hold FF
========= =============== ============== ============= =============== ============== =============
func      +42.6           +9.4           +9.2          0 (latch)       +32.5          +12.4
shift     +876.5          +9.4           +9.2          +722.0          +32.5          +12.4
capture   +42.6           +9.4           +9.2          0 (latch)       +32.5          +12.4
bist      +42.6           +9.4           +9.2          0 (latch)       +33.5          +12.4
========= =============== ============== ============= =============== ============== =============

The top's setup of 0 ps ends at a lockup latch that borrows; past the
latches the flat check reads +38.7 ps.

Every target of the release is met. The lane's workload power rises by
0.11 mW and the whole design's by 0.86 mW, about eight times the lane's
rise. The routed lane has 346 more cells, most of them hold buffers for
shift (245 more, for 191 more changes of clock gate) and for function (180
more), against 189 fewer scan branch buffers and 3,482 um less scan wire.
The static IR drop falls at both levels. The cause was not traced; the
lane's cells now spread over 2% more area, and the top's worst point lies
at slew buffers beside the west spine (``load_slew18427``, 6.79 mV). The
top's setup past the latches falls by 3.9 ps and stays 3.7 ps above its
target.

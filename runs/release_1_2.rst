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
own cells against 28,721 on ``top-9``. Its clock tree stage had given them:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from -4106.545 to -4351.493.
   [INFO RSZ-0040] Inserted 16415 buffers.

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

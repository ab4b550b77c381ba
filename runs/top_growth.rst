Top cell growth after synthesis
===============================

The routed top of release 1.0 (run ``top-7``) has 50,200 cells of its own,
against 13,471 after synthesis and the scan swap, so placement, stitching,
the clock tree and repair add 36,746 cells (2,869 um2). Most of them are
BUFx2 and BUFx3 buffers on the spine nets, where the specification plans
BUFx12 repeaters at a pitch of 150 um (section Spine repeaters).

``make LEVEL=dmvr_top added-cells`` counts them. At the top it reads every
stage database from ``4_scan.odb`` to ``8_final.odb``, so that the buffers of
timing-driven global placement, the scan stitching and the port buffers of
detailed placement count too, and it fails when a database is missing. A
cell's kind comes from the prefix that the command which made it gives its
name, and its place from the floorplan. The script finds the lanes' columns
and rows from their boxes and the control strip from its region, and puts
each cell in the part that holds its centre: the west, central or east spine
(which run the full height above the strip, crossings included), the
horizontal spine between the second and third lane rows, a channel between
other rows, the control strip or the north margin. A cell over a lane or a
cell without a place stops the count. A hold buffer is at the lane boundary
when the logic behind it, up to the first registers, starts at a lane's
output pin, or the logic ahead of it ends at a lane's input pin.

Counts of release 1.0
---------------------

The databases of ``top-7`` are those in the clean build of commit 46f0e24,
copied into ``build/r10/dmvr_top`` and counted there with
``make LEVEL=dmvr_top OUT=build/r10/dmvr_top added-cells``. Areas are LEF
areas in um2. Detailed routing, the ECO stage and fill add no cell that the
table counts.

===================== ======= ========== ========= ======== =========== ======= =======
Kind                  Mode    5_1_global 5_2_detail 6_cts   7_1_groute  Cells   Area
===================== ======= ========== ========= ======== =========== ======= =======
slew and load buffer  func               4,042     80       15,552      19,674  1,576.6
setup rebuffer        func    9,033                         7           9,040   703.0
hold buffer           func                         1,966    4,359       6,325   442.7
hold buffer           shift                        284      149         433     29.8
hold buffer           both                                  1           1       0.1
port buffer                              971                            971     67.5
clock buffer                                       254                  254     42.7
scan lockup latch                                                       19      4.2
scan output gate                                                        16      1.4
tie cell                                 13                             13      0.6
all added                                                               36,746  2,868.6
===================== ======= ========== ========= ======== =========== ======= =======

The 19 lockup latches and 16 scan output gates come from stitching, between
``5_1_global`` and ``5_1_stitch``. By place:

===================== ======= ====== ======= ====== ========== ======== ======
Kind                  Mode    West   Central East   Horizontal Channels Strip
===================== ======= ====== ======= ====== ========== ======== ======
slew and load buffer  func    6,914  8,402   1,734  2,124      382      118
setup rebuffer        func    2,543  3,616   846    1,571      379      85
hold buffer           func    3,250  587     2,131  348        8        1
hold buffer           shift   146    202     46     24         15       0
port buffer                   671    90      209    1          0        0
clock buffer                  80     115     33     6          20       0
===================== ======= ====== ======= ====== ========== ======== ======

No added cell stands in the north margin. The 90 port buffers in the central
spine belong to the south pins, which are centred under it, and stand in the
first row above the control strip.

Causes
------

The slew and load buffers of global routing (15,552) are repair's cures
against crosstalk. The stage's log finds 12,908 nets into or over the lanes
that it wants to switch faster, and inserts 15,657 buffers in 14,302 nets
(``tools/README.rst`` quotes the lines). Neither the specification nor
sign-off limits crosstalk, and the flow does not time it. With the cures turned off from detailed placement on (run
``topbuf-1``), the same stage inserted 1,687 buffers.

The 9,033 rebuffers come from the repair inside timing-driven global
placement, which grew the cell area by 956 um2 (43%) for slew, load and
fan-out. They sit on the spine
nets: 3,048 behind the west-edge registers (``u_input_port``), 3,156 behind
the branch registers (``u_input_spine``), 1,219 behind the pair registers
(``u_result_merge``) and 848 behind the lanes' result pins. 8,019 of them
are BUFx2. Detailed placement then added 4,042 more for 3,023 long wires,
286 slews and 16 loads. The spine nets therefore carry about 25,900 generic
buffers, against the 8,040 repeaters that the plan's pitch predicts.

The functional hold buffers pad three kinds of path.

================================================ ======== =========================
Path                                             Buffers  Reason
================================================ ======== =========================
input ports into the west-edge registers         2,944    port reference early
lanes' result pins into the pair registers       2,294    lane boundary
east-edge registers to the result ports          774      port reference late
west-edge registers into the branch registers    307      clock skew
other                                            6
================================================ ======== =========================

The input and output budgets count from the mean clock arrival at the
registers, and the top's own port registers are clocked about 50 ps away
from it. Read on the final layout at FF, ``win_data[25]`` enters at the
mean of 325.6 ps, its capture register is clocked at 378.4 ps, and five
hold cells now give it 48.7 ps of slack::

      0.0  325.6 v input external delay
     13.0  339.1 v input10099/Y (BUFx2_ASAP7_75t_L)
     36.4  375.5 v hold15676/Y (HB4xp67_ASAP7_75t_L)
    ...
    378.4  378.4   clock network delay (propagated)
           48.7   slack (MET)

``res_data[0]`` leaves a register clocked at 319.0 ps against a reference of
367.6 ps and has four. These buffers were sized on the estimated tree of
``6_cts`` (worst input -66.9 ps), and on the routed wires these two paths
keep 48.7 and 61.1 ps of slack. The lane boundary takes 2,294, almost all on the
paths from the lanes' result pins through the OR gates into the pair
registers, and 2 on paths into a lane. The 433 shift buffers pad scan hops,
such as ``u_result_merge.pair_data[0][134]`` into ``pair_data[0][59]``,
whose clocks arrive 58 ps apart. These hold buffers are not changed here.

What followed
-------------

The crosstalk cures are turned off for the top from detailed placement on,
by the layout tool's own setting in ``tools/``, the spine nets are repeated
as planned before repair, and repair on the global routes keeps 15% of the
slew limits in hand (``runs/spine_buffers.rst``). The tops of runs
``topbuf-3`` and ``topbuf-4``, counted with the same command in
``build/dmvr_top``, then have these added cells.

===================== ======= ============== ============== ==============
Kind                  Mode    ``top-7``      ``topbuf-3``   ``topbuf-4``
===================== ======= ============== ============== ==============
spine repeater        func    0              6,016          6,016
slew and load buffer  func    19,674         5,801          2,993
setup rebuffer        func    9,040          873            873
setup remap           func    0              102            102
hold buffer           func    6,325          4,433          4,507
hold buffer           shift   433            783            782
port buffer                   971            971            971
clock buffer                  254            261            261
all added                     36,746         19,289         16,554
routed cells                  50,200         32,649         29,914
===================== ======= ============== ============== ==============

Every column also counts the 19 lockup latches, 16 scan output gates, 13
tie cells and one hold buffer that serves both modes. On ``topbuf-3``
repair sized 4,242 of the 6,016 repeaters down to BUFx2 and kept 111 at
BUFx10 or larger, and on ``topbuf-4`` it keeps 3,254 at BUFx6f or larger.
The functional hold buffers of ``topbuf-4`` fall to 2,221 into the
west-edge registers, 1,475 at the lane boundary and 602 before the result
ports. The ECO stage's aim of 9 ps adds shift buffers on scan hops into the
branch registers (782 shift buffers in all).

What was not done: the port hold of the west and east edges and the hold of
the scan hops between the result-merge registers were traced but not
changed, and the buffers that global placement adds off the spines (scan
enable, BIST and the control strip, about 1,000) were left as they are.

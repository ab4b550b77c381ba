Order of the top's own scan flip-flops
======================================

Each of the 16 chains starts with a share of about 330 of the top's
flip-flops, and at release 1.0 those shares read 1.01 to 3.04 times a
nearest-neighbour order of the same cells from the same first cell, where
every lane segment reads under 1.5. Run ``topchain-1`` reorders the shares
and holds them to the same bound in the chain report. The lane is that of
``lane-7``, rebuilt in the same build folder with a final DEF equal to
release 1.0's.

Cause
-----

The stitching stage split the top's flip-flops into compact groups by
halving their area, and ran each group as a serpentine along its longer
side. The top's flip-flops lie in thin spines on both sides of the lanes,
so the columns of a serpentine crossed a lane at every turn. The share of
chain 5, for example, held flip-flops of the central and the east spine and
crossed lane 5 on each of its columns. In the release 1.0 chain map::

    # The top's own share reads 1.01 to 3.04 on its own, where its groups span lanes
          5        5         5   7078              10     2614         15479.1                 11656.1   1.33             3.04          2353.8

Fix
---

The top's branch of ``flow/scan_stitch.tcl`` now orders each share by the
nearest flip-flop from the chain's ``scan_in`` pin and shortens the order by
reversing stretches of it (2-opt), ending at the first lane's ``scan_in``
pin, where the lockup latch stands. Two more changes were needed once the
first version was placed.

* At first the pclk and clk flip-flops of one group were mixed at the south
  end of the central spine. A share passes its pclk flip-flops before its clk
  ones, so it ran twice over the same place, and chain 4 read 1.46 after
  detailed placement. All 143 pclk flip-flops now go to chain 0, and the clk
  flip-flops are split into compact groups on their own. The pclk-to-clk
  lockup latches fall from three to one.
* The order was made on the global places, and detailed placement then moved
  176 of the top's flip-flops by more than 5 um and some of the control
  strip's by up to 65 um. Chain 4, ordered at 0.99, read 1.33 once placed.
  The stage now legalizes the placement before it reads the places.

Spine-following groups were tried first in a scratch script on release 1.0's
placed DEF, cutting an order that runs along each spine in turn. They gave
19,024 um of wire from the scan inputs through the shares to the first
lanes and a worst share of 1.05, against 18,751 um and 1.17 for the compact
groups with the same ordering, and they spread the pclk flip-flops over
three chains. The compact groups were kept.

Results
-------

``topchain-1`` is ``make final gds views`` for the lane and
``make LEVEL=dmvr_top final gds`` for the top, in ``build/``, with the
scripts of commit b6f6a70. The release 1.0 figures come from the build of a
clean checkout of commit 46f0e24 (run ``closure-2``, whose layouts are those
of ``top-7``), with its chain report rerun into a scratch folder and its
added cells counted there.

============================================ ================== ==================
Figure                                       ``top-7``          ``topchain-1``
============================================ ================== ==================
top share against nearest-neighbour, routed  1.01 to 3.04       0.77 to 1.19
worst whole chain, routed                    1.45               1.40
top's flop-to-flop scan wire at stitching    21,260 um          9,289 um
top share wire, routed, latches included     27,050 um          13,868 um
chain lengths                                7,077 or 7,078     7,077 or 7,078
lockup latches on the chains                 147                145
placed setup (5_2_detail)                    0 ps (a latch)     0 ps (a latch)
setup after the clock tree (6_cts)           0 ps (a latch)     +17.2 ps
hold buffers for shift, after the tree       283                123
hold buffers for shift, all stages           432                235
hold buffers for func, all stages            6,325              5,677
routed cells                                 50,200             47,218
cell area, routed                            5,953.3 um2        5,739.9 um2
SLVT share, routed                           6.4%               7.1%
flow's hold at FF, routed                    +8.4 ps            +9.2 ps
global overflow, router markers              0, 0               0, 0
detailed route, wall time                    674 s              523 s
============================================ ================== ==================

The per-chain share read, in the release 1.0 and the new chain map:

===== ========= ========= ========= =========
Chain 1.0 ratio new ratio 1.0 wire  new wire
===== ========= ========= ========= =========
0     1.69      1.05      1,192 um  790 um
1     2.45      1.06      2,247 um  989 um
2     1.21      0.92      967 um    708 um
3     2.50      0.91      2,618 um  768 um
4     1.91      1.19      1,164 um  788 um
5     3.04      0.91      3,789 um  1,166 um
6     1.11      0.89      795 um    593 um
7     2.59      0.85      2,857 um  936 um
8     1.17      0.92      1,103 um  875 um
9     1.10      0.89      1,103 um  905 um
10    1.01      0.77      1,127 um  897 um
11    1.85      0.79      2,406 um  1,070 um
12    1.22      0.87      965 um    682 um
13    1.16      0.94      908 um    726 um
14    1.83      0.92      2,160 um  1,089 um
15    1.67      0.90      1,651 um  886 um
===== ========= ========= ========= =========

A share reads below 1.0 where the 2-opt order is shorter than the greedy
one, and above it where its group lies on both sides of the first lane's
pin, which the order must end at and the greedy order passes on its way.

The clock tree stage removed 2,379 buffers in its setup repair, where the
release run removed none, and then padded 762 hold endpoints against 1,040. The lockup latches that end the shares no longer borrow time
after the tree, since their hops from the far flip-flops of each group are
shorter. After routing the latches borrow again, as in release 1.0, and the
flow's setup reads 0 ps there.

Checks
------

``make LEVEL=dmvr_top check`` passes on the placed top, with every chain
traced, 7,077 to 7,078 flip-flops a chain and all 5,298 scan flip-flops on
the chains. ``make chain-map`` wrote ``doc/chains/`` from the routed levels
and passed::

    PASS chain_report: lengths 0.014% apart, scan wire at most 1.43 times a nearest-neighbour order, the top's own share at most 1.19

The same report on release 1.0's routed levels now fails::

    FAIL chain_report: the top's own share of chain 5 3.04 times a nearest-neighbour order, more than 1.5

``make check-scan-shift`` ran on the netlists that sign-off exported from
the routed top (``build/so_top``) and from the lane (``build/so_lane``, its
placement check alone), through a folder that links the two. It passed with
no wrong bit::

    check-scan-shift: 16 chains of 7077 to 7078 flops (0.01% apart), 113242 in all, 145 lockup latches
    check-scan-shift: capture predicted for 12498 flops (4574 held by a closed clock gate, 7140 copy a flop, 672 an input, 112 a constant), 100744 not predicted
    PASS check-scan-shift

Sign-off
--------

``signoff run signoff/dmvr_top.toml --only placement,routing,parasitics,slack,clocks
--out build/so_top`` passed placement. The other four checks ended in
ERROR, because the kernel killed two of its sessions (the timing of shift at
TT and one routing tile) when the machine ran out of memory under other
runs, and the session of bist at SS had written its path reports but not
finished. A second run of routing, parasitics, slack and clocks on the same
layout (``build/so_top2``) passed parasitics, 3 of 3 items, and slack, 84 of
84 items, in every mode at SS, TT and FF. It was stopped after 52 minutes,
before its clocks and routing checks had ended, so neither check has a
verdict on this layout. The figures below come from its reports.

::

    PASS  parasitics   3 of 3 items passed, 3113 s
    PASS  slack        84 of 84 items passed, 3114 s

====================== ============================ ============================
Figure                 ``top-7`` (release 1.0)      ``topchain-1`` (``so_top2``)
====================== ============================ ============================
setup at SS            0 ps at a borrowing latch    0 ps at a borrowing latch,
                       in func, capture and bist    then +238.2 ps
hold at FF             +7.9 ps, every mode          +4.1 ps, every mode
hold at TT             +16.4 ps                     +16.1 ps
hold at SS             +25.4 ps                     +26.1 ps
setup in shift at SS   +739.6 ps                    +759.5 ps
====================== ============================ ============================

Slack passes, but the hold at FF misses the aim of +7.5 ps on one scan hop, from
``u_bist_ctrl.pair_bist_op[4]`` to the scan input of
``u_bist_ctrl.pair_bist_op[6]`` through one hold buffer. The capturing
clock path in sign-off's report (``build/so_top/timing/func/FF/hold.rpt``)::

     1   11.7274    0.0174    0.0671    0.3083 ^ clkbuf_10_1_0_clk/Y (BUFx8_ASAP7_75t_L)
                    0.0169    0.0007    0.3608 ^ u_bist_ctrl.pair_bist_op[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0041   slack (MET)

The same path timed by the layout tool on ``8_final.odb`` with the flow's
``final.spef``, func constraints and the fast corner, in a scratch session
outside the flow::

  11.7293   16.5897   55.5799  295.1570 ^ clkbuf_10_1_0_clk/Y (BUFx8_ASAP7_75t_L)
            16.9945    0.6494  346.5992 ^ u_bist_ctrl.pair_bist_op[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                16.4342   slack (MET)

The two flip-flops stand side by side, but the tree reaches the capturing
one through ``clkbuf_10_1_0_clk``, whose input wire from
``clkbuf_9_0_0_clk`` sign-off's extraction makes 11.5 ps slower than the
flow's (67.1 against 55.6 ps with the buffer). The flow's hold repair aims at
+10 ps on its own wires, so it left this hop with one buffer. The next worst
hop reads +7.8 ps. The cause is the difference between the two extractions
on a clock trunk, which the order of the chains only exposes, and the fix
belongs to the repair (a margin or sign-off's parasitics in the ECO stage),
which this run did not change.

What was not run
----------------

No whole sign-off run and no ``make signoff`` ran on this layout. Sign-off's
clocks and routing checks have no verdict on it (above). DRC, LVS, power,
IR, electrical, crossings and the constraint checks were not run, nor were
the BIST, reset, clock slew and flat timing checks. The hold miss at FF is
open. The lane was not rebuilt
with other scripts, and its stitching is unchanged.

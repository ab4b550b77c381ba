Release 1.1: make signoff on 0a097c9 and the release bars on 6fcbb11
====================================================================

Release 1.1 is commit 6fcbb11, on the RTL frozen at 96594a5. Its design and
flow files are those of commit 0a097c9; the two commits after 0a097c9 change
only the README, ``doc/`` and ``runs/``, among them ``runs/signoff.csv``,
which the first run below recorded and the second compared with. Commit
0a097c9 Against release 1.0 (commit 46f0e24, run ``closure-2``) it stitches
the lane's scan bands gate by gate, gives the lane's inputs a minimum delay
of 25 ps, places planned repeaters on the top's spines before repair, turns
off repair's crosstalk cures at the top, orders the top's share of every
chain nearest flop first, aims the ECO stage above sign-off's bar, aims the
top's clock tree at 50 ps of slew and repairs design rules with the test
ports freed of their case analysis. Its layouts are those of runs
``lane-10`` and ``top-9`` (``runs/signoff_gaps.rst``). The runs before it
are recorded in ``runs/lane_scan_order.rst``, ``runs/lane_inhold.rst``,
``runs/spine_buffers.rst``, ``runs/topchain.rst`` and
``runs/signoff_gaps.rst``.

A fresh clone of 0a097c9, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_RUN_JOBS=11

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
level with ``--record``, ran every own check on the final netlists and wrote
the hand-off views. Its last line was ``PASS signoff``. The rebuilt final
DEFs equal those of runs ``lane-10`` and ``top-9`` byte for byte. Meanwhile
the machine also ran the landing checks of this commit on four cores, so
the lane's sign-off took longer than it would alone. The run took 193
minutes in all. ``make handoff`` wrote both levels' views with their
manifests (24 files and the manifest for the top, at commit 0a097c9).

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-25 15:46:09
lane to GDS and its views        15:50:35             4.4
top to GDS, on the lane's views  16:05:32             15.0
lane's sign-off, beside the      16:30:08             39.5
top's layout
top's sign-off                   18:47:56             137.8
own checks and hand-off views    18:59:34             11.6
================================ ==================== =========

Sign-off
--------

Neither level has a pending row. ``--record`` wrote both levels' figures to
``runs/signoff.csv``, which this record commits.

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9580.7 wire_length_um=3.561e+05 power_mw=55.591 period_ns=0.943 setup_slack_ns=0.042866 hold_slack_ns=0.008952 timed_endpoints=1.2632e+05 exceptions=9 excepted_endpoints=0
   SIGNOFF PASS dmvr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4212 wire_length_um=1.3927e+06 power_mw=471.09 period_ns=0.943 setup_slack_ns=0.031301 hold_slack_ns=0.007602 timed_endpoints=71342 exceptions=24 excepted_endpoints=3086 max_delays_ns=10.943

A few of the top's lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3537 s
   PASS  power        5 of 5 items passed, 3575 s
   PASS  electrical   25 of 25 items passed, 5798 s
   PASS  slack        84 of 84 items passed, 5799 s
   PASS  ir           2 of 2 items passed, 6953 s
   PASS  clocks       44 of 44 items passed, 7536 s

The top's electrical check, which failed on ``top-8`` with four pins of the
scan-enable tree over the slew limit, passes. The DRC deck ran on sampled
windows, 45 of the lane's 224 and 568 of the top's 2,838. Coverage reads
100% of lines and 99.2% of branches in the lane, 99.6% and 95.7% at the top,
and the mutant bars pass at 96.7% (lane) and 93.3% (top) of all mutants.

The own checks (``make -k check-all``) passed on the netlists and
parasitics that sign-off wrote: four-state reset; BIST through the TAP,
clean, with 12 planted faults twice and in mid-traffic; scan shift of 16
chains of 7,077 or 7,078 flip-flops with 145 latches probed and the
capture of 12,973 predicted flip-flops; SLVT at 10.62% of the lane's cells
and 5.14% of the top's; summed IR drop at 1.25 times, 1.89% on VDD and
2.00% on VSS (1.47% and 1.56% with the register files at their stated
power); flat timing in all four modes at SS and FF; clock-path slew with no
pin over 75 ps.

Release bars
------------

A fresh clone of 6fcbb11, with ``build/`` a link to an empty folder, ran::

    make signoff RELEASE=1 SIGNOFF_RUN_JOBS=11

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
level with ``--release``, ran every own check on the final netlists and
wrote the hand-off views. Its last line was ``PASS signoff``. The final
DEFs equal those of the run above byte for byte, and so those of ``lane-10``
and ``top-9``. Beside it, the machine ran the trial layouts of
``runs/scan_tiles.rst`` on four threads and a part of sign-off on one of
them, on four more. The run took 146 minutes in all.

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-25 19:42:49
lane to GDS and its views        19:45:50             3.0
top to GDS, on the lane's views  19:54:08             8.3
lane's sign-off, beside the      20:07:24             21.6
top's layout
top's sign-off                   22:00:46             113.4
own checks and hand-off views    22:09:13             8.5
================================ ==================== =========

Both reports say ``release: true`` and list no check as not run:

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9580.7 wire_length_um=3.561e+05 power_mw=55.591 period_ns=0.943 setup_slack_ns=0.042866 hold_slack_ns=0.008952 timed_endpoints=1.2632e+05 exceptions=9 excepted_endpoints=0
   SIGNOFF PASS dmvr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4212 wire_length_um=1.3927e+06 power_mw=471.09 period_ns=0.943 setup_slack_ns=0.031301 hold_slack_ns=0.007602 timed_endpoints=71342 exceptions=24 excepted_endpoints=3086 max_delays_ns=10.943

The record check passed 17 of 17 items in the lane and 18 of 18 at the
top: every figure equals the one that the first run wrote to
``runs/signoff.csv``. The mutant bars, which a release run draws from the
top-level bench alone, passed at 27 of 30 and 18 of 20 in the lane and at
28 of 30 and 18 of 20 at the top. Coverage reads 99.6% of lines and 95.7%
of branches at the top. A few of the top's lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 2642 s
   PASS  slack        84 of 84 items passed, 2999 s
   PASS  power        5 of 5 items passed, 5067 s
   PASS  ir           2 of 2 items passed, 6272 s
   PASS  routing      6 of 6 items passed, 6788 s

The own checks (``make -k check-all``) passed with the figures of the first
run: four-state reset; BIST through the TAP; scan shift of 16 chains with
145 latches probed and 12,973 predicted captures; SLVT at 10.62% and 5.14%;
summed IR drop at 1.25 times of 1.889% on VDD and 2.001% on VSS; flat
timing in all four modes at SS and FF, hold +7.5 ps at FF; clock-path slew
with no pin over its limit. ``make handoff`` wrote both levels' views and
manifests.

Before and after
----------------

Release 1.0's figures come from ``runs/release.rst``,
``runs/lane_growth.rst`` and ``runs/top_growth.rst``; 1.1's from this run,
its own checks and ``make added-cells`` on the same layouts, which equal
those of ``build/`` in which ``lane-10`` and ``top-9`` were built, byte for
byte. Setup is the worst at SS and hold the worst at FF, with the 28 ps and
8 ps of uncertainty counted.

The lane

============================ ================ =================
Figure                       1.0 (``lane-7``) 1.1 (``lane-10``)
============================ ================ =================
cells after synthesis        48,325           48,325
placed cells                 51,582 (55.2%)   51,847 (55.2%)
routed cells                 59,013 (57.8%)   54,047 (56.4%)
added after placement        7,773            2,522
clock buffers                668              545
hold buffers, func           1,818            1,183
hold buffers, shift          4,997            504
hold buffers, both modes     68               22
hold buffers behind inputs   1,038            298
setup rebuffers              219              263
slew and load buffers        3                5
scan branch buffers          0                267
scan wire at stitching (um)  21,246           24,578
scan wire, routed (um)       23,158           26,607
setup, SS, func capture bist +42.1 ps         +42.9 ps
setup, SS, shift             +883.1 ps        +878.7 ps
hold, FF, every mode         +7.7 ps          +9.0 ps
hold, SS, every mode                          +13.1 ps
power on the workload, TT    56.16 mW         55.59 mW
static IR drop, VDD and VSS  0.22%, 0.19%     0.22%, 0.20%
wire length (um)             357,976          356,103
clock slew at registers, TT  39.4 ps          42.2 ps
SLVT share of cells          9.78%            10.62%
============================ ================ =================

The top, its own cells (the lanes are hardened blocks in it)

==================================== ================== ==================
Figure                               1.0 (``top-7``)    1.1 (``top-9``)
==================================== ================== ==================
cells after the scan swap            13,471             13,454
placed cells, utilization                               23,798 (65.1%)
routed cells, utilization            50,200 (65.6%)     28,721 (65.1%)
added after the scan swap            36,746 (2,869 um2) 15,390 (1,661 um2)
spine repeaters                      0                  6,029
slew and load buffers                19,674             2,999
setup rebuffers and remaps           9,040              952
hold buffers, func                   6,325              3,579
hold buffers, shift                  433                501
hold buffers, both modes             1                  1
port buffers                         971                970
clock buffers                        254                311
lockup latches, output gates, ties   19, 16, 13         17, 16, 15
scan wire of its shares at stitching 21,260 um          10,535 um
shares against nearest neighbour     1.01 to 3.04       0.81 to 1.13
setup, SS, func capture bist         0 ps (latch)       +31.3 ps
setup, SS, shift                     +739.6 ps          +728.9 ps
hold, FF, every mode                 +7.9 ps            +7.6 ps
hold, SS, every mode                                    +31.5 ps
power on the workload, TT            478.45 mW          471.09 mW
of which its own cells                                  26.36 mW
static IR drop, VDD and VSS          1.30%, 1.41%       1.29%, 1.40%
summed IR drop at 1.25 times         1.90%, 2.00%       1.89%, 2.00%
wire length (um)                     1,484,115          1,392,669
clock latency, SS (mean)             603.2 ps           587.4 ps
clock slew at registers, TT          46.1 ps            38.6 ps
clock skew, SS                       65.0 ps            74.9 ps
SLVT share of cells                  6.42%              5.14%
==================================== ================== ==================

Flat timing and clock slew, both levels together (own checks, all four modes)

================================= ============== =========
Figure                            1.0            1.1
================================= ============== =========
setup at SS, at a lockup latch    0 ps (borrows) +27.2 ps
setup at SS past the latches      +42.2 ps       +42.6 ps
setup at the register files' pins +184.0 ps      +183.0 ps
hold at FF                        +7.7 ps        +7.5 ps
setup at the lane edges, least    +74.3 ps       +107.3 ps
hold at the lane edges, least     +45.6 ps       +26.8 ps
clock-path slew, worst at SS      62.8 ps        58.3 ps
================================= ============== =========

Targets of the release
----------------------

================================ ====================== ==================================
Target                           Limit                  Release 1.1
================================ ====================== ==================================
lane routed cells                at most 55,000         54,047, met
lane shift hold buffers          at most 1,000          504, met
lane power on the workload       below 56.16 mW         55.59 mW, met
lane scan wire                   reported               24,578 um at stitching (21,246 in
                                                        1.0), 26,607 um routed
top added cells                  counted and explained  15,390, by kind above and in
                                                        ``runs/signoff_gaps.rst``
spine repeaters                  within the plan's      6,029 of 8,040, met
                                 count
whole power on the workload      below 478.45 mW        471.09 mW, met
lane setup, sign-off             at least +35 ps        +42.9 ps, met
top setup past the latches       at least +35 ps        +42.6 ps (flat check), met
hold, both levels, every mode    at least +7.5 ps       lane +9.0 ps, top +7.6 ps, met
flat timing                      passes                 passes, hold +7.5 ps at FF
clock-path slew, summed IR,      pass as in 1.0         pass
scan, BIST, own checks
lane segments in the chain map   within 1.5 times a     1.74, open (1.43 in 1.0)
                                 nearest-neighbour
                                 order
top shares of the chains         within 1.5 times a     0.81 to 1.13, met
                                 nearest-neighbour
                                 order
lane placed utilization          54%                    55.2%, open (specification,
                                                        section Lane outline)
================================ ====================== ==================================

The top's hold at FF stands 0.1 ps above the target and the flat check's
at it; both repeat exactly, since every rebuild gives the same layout. The
chain map fails on the lane's segments, which read up to 1.74 times a
nearest-neighbour order against its bound of 1.5 (specification, section
Scan). The order of branch ``scan-tiles`` passes it on a trial lane, but
the top on that lane fails sign-off's electrical check on four pins; it is
left for the next release (``runs/scan_tiles.rst``).

What was not run
----------------

* The chain map (``make chain-map``) is no part of ``make signoff``; run
  apart on these layouts it fails on the lane's segments (above). The own
  checks' "every own check" means those of ``make check-all``.
* The power and IR figures rest on the register files' typical-only
  Liberty and are estimates; the BIST and scan simulations are zero delay.
* The top's sign-off setup of +31.3 ps is its worst end at SS; the flat
  check's +27.2 ps ends at a lockup latch and +42.6 ps is the worst past
  the latches. The target of +35 ps applies past the latches.

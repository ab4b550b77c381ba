Release 1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit e6c9b4f. A fresh clone of it, with ``build/`` a link to
an empty folder, ran::

    make signoff RELEASE=1 SIGNOFF_RUN_JOBS=11

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
level with the release bars, ran every own check on the final netlists and
wrote the hand-off views. Its last line was ``PASS signoff``. It took 157
minutes of wall time (813 minutes of CPU time) on the 15-core machine:

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-24 16:41:57
lane to GDS and its views        16:44:33             2.6
top to GDS, on the lane's views  17:00:16             15.7
lane's release sign-off, beside  17:09:07             24.6
the top's layout
top's release sign-off           19:09:16             120.2
own checks and hand-off views    19:19:13             9.9
================================ ==================== =========

The layouts are those of runs ``lane-7`` and ``top-7``: the final timing,
hold, latency and figure reports of both levels were equal byte for byte to
those of the stage-by-stage builds. The flow runs every tool at four threads,
so the rebuild repeats exactly.

Release runs
------------

Both runs were ``signoff run ... --release`` (sign-off 1.6d), whose reports
carry ``release: true`` and leave no check unrun. Neither level has a pending
row. The release bars compare the figures with ``runs/signoff.csv``, and both
record checks passed (17 of 17 items in the lane, 18 of 18 in the top).

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmvr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A few of the top's lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 2817 s
   PASS  slack        84 of 84 items passed, 4318 s
   PASS  power        5 of 5 items passed, 4503 s
   PASS  ir           2 of 2 items passed, 6127 s
   PASS  routing      6 of 6 items passed, 7195 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=478.45 period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.007882 timed_endpoints=71350 exceptions=24 excepted_endpoints=3110 max_delays_ns=10.943

The not-applicable items: the configurations freeze nothing and list no
rebuilt view or fault run, the kit has no antenna rules, and the lane holds no
hardened block. The DRC deck ran on sampled windows, 45 of the lane's 224 and
568 of the top's 2,838, as sign-off does at this size.

Figures of the release runs
---------------------------

========================== ========================= =========================
Figure                     ``dmvr_lane``             ``dmvr_top``
========================== ========================= =========================
worst setup slack, SS      +42.1 ps (func, capture,  0 ps (func, capture,
                           bist)                     bist), at a lockup latch
                                                     that borrows time
worst hold slack           +7.7 ps (FF)              +7.9 ps (FF)
setup in shift, SS         +883.1 ps                 +739.6 ps
clock latency, SS          240.8 ps                  603.2 ps (clk)
clock skew                 19.4 ps                   65.0 ps
power on the workload, TT  56.16 mW (36.95 macros)   478.45 mW with the lanes
static IR drop             0.22% VDD, 0.19% VSS      1.30% VDD, 1.41% VSS
placed cells               59,013                    50,200 (399,493 with the
                                                     lanes' logic)
utilization                57.8%                     65.6%
die                        158.382 x 138.240 um,     423.360 x 652.320 um,
                           21,894.7 um2              276,166 um2
wire length                357,976 um                1,484,115 um
router violations, DRC     0, 0                      0, 0
coverage, lines/branches   100% / 99.2%              99.6% / 95.7%
mutants, all/control       90% / 90%                 93.3% / 90%
========================== ========================= =========================

Own checks
----------

All passed (``make -k check-all`` on the final netlists that the release
runs wrote):

* reset-x, four-state, on the RTL and on the final netlists: after the
  three resets at their minimum lengths, no unknown in 1,076 core, 96 APB
  and 51 TAP output samples, and both ID registers read back.
* BIST through the TAP, zero delay: a clean run with every flag 0; two runs
  of 12 planted faults each, over all 12 macro positions and all eight lanes,
  raising exactly the planted flags; one fault planted and BIST started in
  mid-traffic, raising its flag alone.
* scan shift, zero delay, 10 ns shift clock: 16 chains of 7,077 or 7,078
  flip-flops (0.01% apart), 147 lockup latches; flush, walking one, load,
  capture of 12,498 predicted flip-flops and unload, no mismatch.
* Vt: SLVT 9.78% of the lane's cells and 6.42% of the top's (at most 35%).
* summed IR drop at 1.25 times: 1.90% VDD and 2.00% VSS as signed off,
  1.49% and 1.57% with the register files at their stated power (at most 3%).
* flat timing, all four modes at SS and FF: setup 0 ps at the lockup latch,
  +42.2 ps at flip-flops and macros, hold +7.7 ps, worst lane-edge hold
  +45.6 ps (out of ``u_lane_4``).
* clock-path slew: no pin over 75 ps; least margin 12.2 ps at the top
  (114,512 clock pins) and 19.7 ps in the lane (13,621 pins), both at SS.

``make handoff`` wrote both levels' views with their manifests (24 files for
the top, at commit e6c9b4f).

Runs before it
--------------

A first clean clone, of 5c3a8bd, ran ``make signoff`` with ``--record`` and
``--release`` together. Sign-off refused that at once (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``), and the lane's failing status ended make before the top's run, since
the recipe's shell stops on errors. Both were fixed in f7a35a9: a release run
no longer records, and the lane's status no longer stops the recipe.

The same clone's lane build then took a whole sign-off run with
``--record`` alone (``signoff run signoff/dmvr_lane.toml -j 14 --record``,
20.5 minutes): SIGNOFF PASS, 28 checks passed. Its figures replaced those of
``lane-6`` in ``runs/signoff.csv`` (e6c9b4f). The top's figures there come
from the whole run on ``top-7`` (commit b27fd4c), whose layout the clean
rebuild repeats exactly; the top's release run compared with them and
passed.

Not done
--------

* No ``make signoff`` without ``RELEASE=1`` was run from a clean checkout of
  e6c9b4f; its sign-off runs would apply the same checks without the release
  bars and record the figures.
* The BIST and scan simulations are zero delay.
* Power, IR and the timing through the register files rest on their
  typical-only Liberty and are estimates.

Closure: one make signoff from a clean checkout, recording
==========================================================

Run ``closure-2``: commit 46f0e24
---------------------------------

Run ``closure-2`` is the ``make signoff`` of a fresh clone of commit
46f0e24, beside the locked limits, with ``build/`` a link to an empty
folder::

    make signoff SIGNOFF_RUN_JOBS=11

Commit 46f0e24 adds the bench on the lane's ports (``runs/mutants.rst``) to
dbf44f1; its RTL, constraints and flow are those of dbf44f1, and its RTL
that of 96594a5. The last line was ``PASS signoff``. It took 152 minutes of
wall time on the 15-core machine, with the top's ECO trial
(``runs/eco_trial.rst``) and a CI trial beside it for part of the top's
sign-off:

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-25 02:05:00
lane to GDS and its views        02:08:03             3.1
top to GDS, on the lane's views  02:23:59             15.9
lane's sign-off, beside the      02:30:46             22.7
top's layout
top's sign-off                   04:27:53             117.1
own checks and hand-off views    04:37:06             9.2
================================ ==================== =========

The ECO stage again found no miss at either level. The final DEFs have the
checksums of ``closure-1`` and release 1.0 (``6988b14f...`` for the lane,
``7b02e347...`` for the top), so the layouts are still those of runs
``lane-7`` and ``top-7``.

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmvr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures with ``--record``; ``runs/signoff.csv`` came
out unchanged, as the figures equal those recorded. Lines of the lane's run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 516 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 1191 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   figures: ... power_mw=56.156 period_ns=0.943 setup_slack_ns=0.042132 hold_slack_ns=0.007733 ...

and of the top's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  power        5 of 5 items passed, 3496 s
   PASS  slack        84 of 84 items passed, 4236 s
   PASS  lvs          7 of 7 items passed, 4443 s
   PASS  ir           2 of 2 items passed, 5239 s
   figures: ... power_mw=478.45 period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.007882 timed_endpoints=71350 exceptions=24 excepted_endpoints=3110 max_delays_ns=10.943

Every figure of the table below is unchanged but the lane's mutants over all
modules, now 29 of 30 (96.7%) with the lane port bench; the top stays at 28
of 30. Every own check passed with the figures listed below for
``closure-1``, read again from ``build/signoff_logs/checks.log``: flat
timing setup 0 ps at ``scan_lockup_18``, +42.2 ps past the latches, +184.0
ps at the register files, hold +7.7 ps at FF in every mode (+24.1 ps at
SS), worst lane-edge hold +45.6 ps out of ``u_lane_4``; clock-path slew margins 12.2 ps at the top and 19.7 ps in the
lane; summed IR 1.90% VDD and 2.00% VSS.

Run ``closure-1``: commit dbf44f1
---------------------------------

Run ``closure-1`` is the ``make signoff`` of a fresh clone of commit
dbf44f1, with ``build/`` a link to an empty folder::

    make signoff SIGNOFF_RUN_JOBS=11

Commit dbf44f1 holds the ECO stage (``runs/eco_trial.rst``) and the flat
timing check's figure at the register files' pins; its RTL is that of
96594a5. The run rebuilt both levels from the RTL to GDS through the ECO
stage, ran the whole sign-off of each level with ``--record``, ran every own
check on the final netlists and wrote the hand-off views. Its last line was
``PASS signoff``. It took 167 minutes of wall time on the 15-core
machine:

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-24 22:02:39
lane to GDS and its views        22:05:41             3.0
top to GDS, on the lane's views  22:22:19             16.6
lane's sign-off, beside the      22:30:08             24.5
top's layout
top's sign-off                   2026-12-25 00:40:37  130.5
own checks and hand-off views    00:50:07             9.5
================================ ==================== =========

A first clone of dbf44f1 was started at 21:35 in a folder beside no copy of
the locked limits, where sign-off's lock check has nothing to compare and
reads not applicable. It was stopped after the lane's sign-off, and the run
above was started again from a clone beside them, so that the lock check
runs.

Layouts
-------

The ECO stage found no mode that misses at either level and passed the
routed databases on unchanged (lane: setup +36.4 ps, hold +5.3 ps; top:
setup 0.0 ps at the borrowing lockup latch, hold +8.4 ps, in the flow's own
timing). The final DEFs have the checksums of release 1.0's
(``6988b14f...`` for the lane, ``7b02e347...`` for the top), and the GDS
files differ from release 1.0's only in the dates of their library and cell
records. The layouts are therefore those of runs ``lane-7`` and ``top-7``.

Sign-off runs
-------------

Both runs were ``signoff run ... --record`` (sign-off 1.6d). The record
check reads not applicable when it writes, and the figures that it wrote to
``runs/signoff.csv`` equal the ones recorded before, so the file is
unchanged.

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmvr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A few of the top's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 3290 s
   PASS  slack        84 of 84 items passed, 4303 s
   PASS  power        5 of 5 items passed, 4498 s
   PASS  lvs          7 of 7 items passed, 6195 s
   PASS  ir           2 of 2 items passed, 6923 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=478.45 period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.007882 timed_endpoints=71350 exceptions=24 excepted_endpoints=3110 max_delays_ns=10.943

The DRC deck ran on sampled windows, 45 of the lane's 224 and 568 of the
top's 2,838, as sign-off does at this size.

Figures
-------

========================== ========================= =========================
Figure                     ``dmvr_lane``             ``dmvr_top``
========================== ========================= =========================
worst setup slack, SS      +42.1 ps (func, capture,  0 ps (func, capture,
                           bist)                     bist), at a lockup latch
                                                     that borrows time
worst hold slack           +7.7 ps (FF)              +7.9 ps (FF)
power on the workload, TT  56.16 mW (36.95 macros)   478.45 mW with the lanes
placed cells               59,013                    50,200
cell area                  9,885 um2                 5,431 um2
die                        158.382 x 138.240 um,     423.360 x 652.320 um,
                           21,894.7 um2              276,166 um2
wire length                357,980 um                1,484,100 um
coverage, lines/branches   100% / 99.2%              99.6% / 95.7%
mutants, all/control       90% / 90%                 93.3% / 90%
========================== ========================= =========================

Own checks
----------

All passed (``make -k check-all`` on the final netlists that the runs
wrote), with the figures of release 1.0 and one more:

* reset-x, four-state, on the RTL and on the final netlists.
* BIST through the TAP, zero delay: a clean run with every flag 0, two runs
  of 12 planted faults over all 12 macro positions and all eight lanes, and
  one fault planted with BIST started in mid-traffic; each raised exactly
  the planted flags.
* scan shift, zero delay, 10 ns shift clock: 16 chains of 7,077 or 7,078
  flip-flops (0.01% apart), 147 lockup latches; flush, walking one, load,
  capture and unload with no mismatch.
* Vt: SLVT 9.78% of the lane's cells and 6.42% of the top's (at most 35%).
* summed IR drop at 1.25 times: 1.90% VDD and 2.00% VSS as signed off
  (lane 0.22% and 0.19%, top 1.30% and 1.41%), 1.49% and 1.57% with the
  register files at their stated power (at most 3%).
* flat timing, all four modes at SS and FF: setup 0 ps at the lockup latch
  (``scan_lockup_18``), +42.2 ps past the latches, hold +7.7 ps at FF,
  worst lane-edge hold +45.6 ps (out of ``u_lane_4``). New at dbf44f1: the
  worst setup at the register files' input pins is +184.0 ps at SS in
  ``func`` and ``capture`` (``u_lane_1``'s BIST select into
  ``wdata_in`` of an original macro), +253.7 ps in ``bist`` and +9,241 ps
  in ``shift``.
* clock-path slew: no pin over 75 ps; least margin 12.2 ps at the top
  (114,512 clock pins) and 19.7 ps in the lane (13,621 pins), both at SS.

``make handoff`` wrote both levels' views with their manifests.

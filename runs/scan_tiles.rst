Lane scan order in tiles, for the release after 1.1
===================================================

Release 1.2 carries this order. The branch ``scan-tiles`` was not kept in
the repository; commit 1cfdaf6 writes the order again and, run on the
global places of ``lane-10``, gives exactly the figures of ``lane-12``
below (``runs/release_1_2.rst``).

Release 1.1 stitches each band of the lane gate by gate, every gate's flops
in one run. The chain map (``make chain-map``) then reads the segments up to
1.74 times a nearest-neighbour order of the same cells, against its bound of
1.5 (run ``lane-10``). This record traces that miss and follows a change of
order through two trial layouts of the lane and one of the top. The change
stands on branch ``scan-tiles`` (commit 4f540e2, on 6fcbb11); it alters the
layout of both levels and so has no whole sign-off yet. Release 1.1 does not
carry it.

Cause
-----

A scratch script read the order of every segment of ``lane-10`` from its
chain map and the flops' places from its final DEF, and measured the scan
wire as the chain map does (flops and the lockup latch, Manhattan, against
a greedy nearest-neighbour order from the same first cell). It matched the
chain map's figures (1.74 in segment 8, 1.69 in segment 9). The segments
over 1.5 hold 33 to 43 clock gates each, whose flops lie among each other:
each gate's run sweeps ground that the next gate's run sweeps again. The
plain nearest-neighbour order of the same cells would change gate 50 to 508
times a segment, 4,393 times in all, against 299 now, and release 1.0 paid
about one shift hold buffer for each such hop (4,997 buffers for 5,017
hops, ``runs/lane_scan_order.rst``).

The same script tried other orders on ``lane-10``'s places, none of them
built:

======================================================= ========== ============
Order                                                   worst      gate changes
======================================================= ========== ============
gate by gate, by mean x, each gate untangled (1.1)      1.74       315
gates taken nearest first instead of by mean x          1.84       315
1.1's order, whole segment untangled, no new change     1.64       315
each gate in tiles of 10 um, nearest tile first         1.61       404
each gate in tiles of 5 um, nearest tile first          1.45       505
tiles of 10 um, whole segment untangled                 1.39       400
======================================================= ========== ============

Gate changes here count the hop to the lockup latch as one. A change of
gate costs a penalty of two tiles' sides when the next tile is chosen, so a
gate's tiles still run together where they touch. The untangling is the
stitcher's own (a run is reversed where that shortens the path), taken only
where it adds no change of gate at the run's two ends.

Change
------

``flow/scan_stitch.tcl`` on the branch takes ``SCAN_GATE_TILE`` (um, 0 for
1.1's order; the lane sets 5): each gate's flops of a band are cut into
tiles of that side, the next tile is the one whose nearest flop lies
closest to where the last run ended, plus the penalty for a change of gate,
each tile runs nearest flop first, and the whole segment is then untangled
without adding a change of gate. The bands, their lengths and the branch
buffers on hops over 10 um are as in 1.1.

Runs
----

Each trial started from the stages of ``lane-10`` and ``top-9`` in a
checkout of its own, at four threads, and was built to the final database
with ``make final``; the stitch stage and those after it ran again.

* ``lane-11``: tiles of 5 um, without the whole-segment untangling. The
  script read 1.55 at worst on its final DEF, with 472 gate changes and 717
  shift hold buffers. Dropped for the next.
* ``lane-12``: tiles of 5 um and the untangling. ``make chain-map`` passes:
  segments at most 1.33 times a nearest-neighbour order, lengths 0.014%
  apart at the top, the top's own share at most 1.13.
* ``top-10``: the top on ``lane-12``'s views. Its first build stopped in
  the spine planner (``flow/dmvr_top/spine_buffers.tcl``) with Tcl's "too
  many nested evaluations": a repeater that ``off_lanes`` moved out of a
  lane could fall back beside the last one, and the planner then repeated
  the same loads without end. On the new top netlist (the top's synthesis
  reads the lane's timing view) one net did so. The branch lets a repeater
  take only the loads that it brings at least half a pitch nearer along
  their way, which bounds the depth; one load was left for repair.

``signoff run signoff/dmvr_lane.toml --only timing,power -j 4`` ran on
``lane-12`` beside the release run of 1.1, with its own ``--out``::

   figures: power_mw=55.607 period_ns=0.943 setup_slack_ns=0.042822 hold_slack_ns=0.009374 ...
   SIGNOFF PARTIAL dmvr_lane (not signed off): 9 passed; not run: lock, design, bench, ...

Before and after
----------------

Flow figures are those of the final database (``8_final``), counts those of
``make added-cells``; sign-off's are from the partial run above and, for
``lane-10``, from its whole sign-off. Setup is the worst at SS in ``func``,
``capture`` and ``bist``, hold the worst at FF in all four modes.

The lane

=============================== ================== ==================
Figure                          ``lane-10`` (1.1)  ``lane-12``
=============================== ================== ==================
placed cells                    51,847 (55.2%)     51,663 (55.2%)
routed cells                    54,047 (56.4%)     54,313 (56.4%)
added after placement           2,522              3,014
clock buffers                   545                558
hold buffers, func              1,183              1,375
hold buffers, shift             504                791
hold buffers, both modes        22                 42
hold buffers behind inputs      298                448
setup rebuffers                 263                242
scan branch buffers             267                84
gate changes                    299                466
scan wire at stitching (um)     24,578             20,203
scan wire, final places (um)    26,607             22,379
chain map, worst segment        1.74 (fails)       1.33 (passes)
flow setup and hold             +35.5, +9.8 ps     +36.8, +9.7 ps
sign-off setup, SS              +42.9 ps           +42.8 ps
sign-off hold, FF               +9.0 ps            +9.4 ps
sign-off hold, SS               +13.1 ps           +14.7 ps
power on the workload, TT       55.59 mW           55.61 mW
=============================== ================== ==================

The gate changes add 287 shift hold buffers, and the shorter scan wire
takes 183 branch buffers away. The func hold buffers, most of them behind
the ``win_data`` inputs, rise by 192: the rebuilt tree lands the lane's
registers 4.4 ps earlier on average (254.1 against 258.5 ps at the flow's
corner), which the fixed minimum input delay turns into hold need. Both
targets of 1.1 still hold (at most 55,000 routed cells and 1,000 shift hold
buffers), and the workload power stays below release 1.0's 56.16 mW.

The top (its own cells), flow figures

=============================== ================== ==================
Figure                          ``top-9`` (1.1)    ``top-10``
=============================== ================== ==================
routed cells                    28,721             29,276
added after the scan swap       15,390             15,825
spine repeaters                 6,029              5,895
hold buffers, func              3,579              4,556
hold buffers, shift             501                292
slew and load buffers           2,999              2,665
clock buffers                   311                339
flow setup and hold             +66.3, +13.1 ps    +28.9, +13.0 ps
=============================== ================== ==================

The top's func hold buffers rise by 977, 948 of them inside the level
rather than at the lane boundary; the top was synthesized again on the new
view and its tree came out differently.

After the release run of 1.1 had ended, ``signoff run
signoff/dmvr_top.toml --only parasitics,electrical,slack -j 8`` ran on
``top-10`` with its own ``--out``::

   PASS  parasitics   3 of 3 items passed, 2396 s
   FAIL  electrical   21 of 25 items passed, 2396 s
           fail slew/func/SS: 4 pins over; worst u_result_merge.pair_data[0][99]$_DFF_P_/D 0.3905 ns (at most 0.32), hold25164/Y 0.3865 ns (at most 0.32)
   PASS  slack        84 of 84 items passed, 2397 s
   figures: period_ns=0.943 setup_slack_ns=0.020666 hold_slack_ns=0.011307

Hold at FF reads +11.3 ps in all four modes (+7.6 ps on ``top-9``), and
setup at SS +20.7 ps, ending at the lockup latch ``scan_lockup_14``
(+31.3 ps on ``top-9``); the setup past the latches needs the flat check,
which has not run. The electrical check fails at SS in all four modes: a
hold buffer (``hold25164``) drives a wire to ``u_result_merge.pair_data[0][99]``
with 386.5 to 390.5 ps of slew against 320 ps. In the final DEF that
buffer, an HB2xp67 delay cell, stands at (202.4, 278.1) um and the flop at
(241.0, 340.5) um, about 101 um of wire apart. The top on this change is
therefore not ready for sign-off; why hold repair left a weak delay cell
that far from its load is the next thing to trace.

What was not run
----------------

* No whole sign-off of either level with the change, and no own check but
  the chain map; the top's sign-off power, IR, clock checks and flat
  timing are unknown, and its electrical check fails (above).
* The orders in the table of the cause were measured on ``lane-10``'s final
  places, not built, but for the tiles of 5 um (``lane-11``, ``lane-12``).
* Tile sides other than 5 um were not built.

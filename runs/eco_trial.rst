ECO stage
=========

The flow's last layout stage before fill, ``7_3_eco`` (``flow/eco.tcl``,
``make eco``), starts from the routed database and its extracted wires.
Each of the four modes is timed in a session of its own, with that mode's
constraints, at SS for setup and at FF for hold. An end misses when its
slack lies below the aim (0 ps for both, sign-off's bar) by more than
0.05 ps, half the resolution of every report. Where one misses, the session
repairs setup or hold on the extracted wires, legalizes the changed cells,
takes the wires off every net whose pins, cells or cell places changed,
routes those again along new global routes, extracts and times once more,
and marks the round as changed. Make then runs all four modes again, and
fails the stage if the third round still changes the layout.

Runs ``lane-7`` and ``top-7``
-----------------------------

The stage ran on the routed databases of ``lane-7`` and ``top-7`` in
``build/`` after commit 5fb708f. No mode misses at either level, so the
stage passed each database on unchanged. The final DEFs that the fill stage
then wrote have the same checksums as those of the release 1.0 build
(``6988b14f...`` for the lane and ``7b02e347...`` for the top). The lines of
``build/LEVEL/reports/7_3_eco.rpt``:

.. code-block:: text

   lane  round 1 mode func     before  setup worst   36.3512 ps (aim 0) hold worst    5.3426 ps (aim 0)
   lane  round 1 mode shift    before  setup worst  849.3991 ps (aim 0) hold worst    5.3426 ps (aim 0)
   lane  round 1 mode capture  before  setup worst   36.3512 ps (aim 0) hold worst    5.3426 ps (aim 0)
   lane  round 1 mode bist     before  setup worst   36.3512 ps (aim 0) hold worst    5.3426 ps (aim 0)
   top   round 1 mode func     before  setup worst   -0.0000 ps (aim 0) hold worst    8.4098 ps (aim 0)
   top   round 1 mode shift    before  setup worst  735.6555 ps (aim 0) hold worst    8.4098 ps (aim 0)
   top   round 1 mode capture  before  setup worst   -0.0000 ps (aim 0) hold worst    8.4098 ps (aim 0)
   top   round 1 mode bist     before  setup worst   -0.0000 ps (aim 0) hold worst    8.4098 ps (aim 0)

The top's -0.0000 ps is the lockup latch that borrows time, whose slack the
timer gives as under 0.0001 ps below 0; sign-off reports it as 0 ps. The
four sessions took 19 s in the lane and 13 s at the top, from the copy of the
input database to the last line of the report.

Trial ``eco-trial``: the repair
-------------------------------

With no miss on the real layouts, the repair path was run on a copy of the
lane's build (``build/eco_trial``, commit 5fb708f, the same inputs as
``lane-7``) with the aims raised to +40 ps of setup and +8 ps of hold::

    make LEVEL=dmvr_lane BUILD=build/eco_trial ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=8 final gds

The stage repaired in the functional mode of the first round and changed
nothing in the second:

.. code-block:: text

   round 1 mode func     before  setup worst   36.3512 ps (aim 40) hold worst    5.3426 ps (aim 8) MISS
   round 1 mode func: 1302 cells added, 1338 cells placed or changed, 2630 nets routed again
   round 1 mode func: 0 router violations after the ECO route
   round 1 mode func     after   setup worst   40.5080 ps (aim 40) hold worst   11.0852 ps (aim 8)
   round 1 mode shift    before  setup worst  849.4174 ps (aim 40) hold worst   11.0852 ps (aim 8)
   round 2 mode func     before  setup worst   40.5080 ps (aim 40) hold worst   11.0852 ps (aim 8)
   round 2 passed every mode with no change

The functional session, with its global route, repair, legalization and
ECO route, took 14 s. The trial's final stage counts 60,315 cells (1,302
more than ``lane-7``) at 58.1% utilization, with +40.5 ps of setup and
+11.1 ps of hold in the flow's own timing.

Sign-off's placement, routing, parasitics, slack, electrical and clock
checks were run on the trial's final DEF and GDS, through a copy of the
lane's configuration that names the trial's files
(``build/eco_trial/lane_trial.toml``, not committed)::

    signoff run build/eco_trial/lane_trial.toml --only placement,routing,antenna,parasitics,slack,electrical,clocks -j 4 --out build/eco_trial/so

All six passed (the kit has no antenna rules), with +47.0 ps of setup and
+10.5 ps of hold against +42.1 ps and +7.7 ps in the whole run on
``lane-7``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 25 s
   PASS  electrical   25 of 25 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  slack        72 of 72 items passed, 527 s
   PASS  routing      6 of 6 items passed, 639 s
   PASS  clocks       20 of 20 items passed, 2164 s
   figures: die_area_um2=21895 core_area_um2=21895 cell_area_um2=9960.4 wire_length_um=3.5868e+05 period_ns=0.943 setup_slack_ns=0.046963 hold_slack_ns=0.01051
   SIGNOFF PARTIAL lane_trial (not signed off): 6 passed; not applicable: antenna; not run: ...

The run shared the machine with other work, which the check times show.

The trial's layout is not used: the hold aim of 8 ps is above sign-off's
bar and buys nothing but area. It shows that the ECO route leaves no
router violation and that the repaired database passes sign-off's routing
and timing checks.

Trial ``eco-trial-top``: the repair at both levels
---------------------------------------------------

The lane trial left the repair unexercised at the top. A second trial built
both levels from the RTL in a build folder of its own (``build/eco_trial_top``,
commit 46f0e24, whose flow scripts are those of 5fb708f), with the hold aim
raised to +12 ps; the make variable reaches the lane's build too, so both
levels were repaired::

    make LEVEL=dmvr_top BUILD=build/eco_trial_top ECO_HOLD_MARGIN=12 final gds

The lane's stage inserted 1,816 hold buffers in the functional mode of the
first round (3,678 nets routed again, 0 router violations), raising its hold
from +5.3 to +12.5 ps with setup unchanged at +36.3 ps. The top was then laid
out on the repaired lane's views; its routed database had 50,970 cells and
+9.0 ps of hold, against 50,200 and +8.4 ps in ``top-7``. Its stage:

.. code-block:: text

   round 1 mode func     before  setup worst   -0.0000 ps (aim 0) hold worst    8.9572 ps (aim 12) MISS
   round 1 mode func: 1217 cells added, 1607 cells placed or changed, 3192 nets routed again
   round 1 mode func: 0 router violations after the ECO route
   round 1 mode func     after   setup worst   -0.0000 ps (aim 0) hold worst   12.1035 ps (aim 12)
   round 2 passed every mode with no change

The worst hold ends before the repair were scan inputs of the input spine,
the result merge and the event counters, and the register file's copy of the
BIST flags in the ``pclk`` domain. The top's stage took 26 s, 12.7 s of it in
the ECO route. The final stage counts 52,187 cells at 65.6% utilization.

Sign-off's layout and timing checks were run on the trial's final DEF and
GDS through a copy of the top's configuration that names the trial's files,
the lane's views included (``build/eco_trial_top/top_trial.toml``, not
committed)::

    signoff run build/eco_trial_top/top_trial.toml --only placement,routing,antenna,parasitics,slack,electrical,clocks -j 4 --out build/eco_trial_top/so

All six passed, with setup 0 ps at the borrowing lockup latch and hold
+11.5 ps, against +7.9 ps in the whole run on ``top-7``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 818 s
   PASS  electrical   25 of 25 items passed, 3111 s
   PASS  parasitics   3 of 3 items passed, 3115 s
   PASS  slack        84 of 84 items passed, 3116 s
   PASS  clocks       44 of 44 items passed, 4464 s
   PASS  routing      6 of 6 items passed, 4936 s
   figures: die_area_um2=2.7617e+05 core_area_um2=2.7617e+05 cell_area_um2=5518 wire_length_um=1.4955e+06 period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.011534
   SIGNOFF PARTIAL top_trial (not signed off): 6 passed; not applicable: antenna; not run: ...

The run shared the machine with the whole sign-off of ``closure-2``, which
the check times show. As in the lane trial, the layouts are not used: the
aim is above sign-off's bar. The trial shows the stage repairing, routing
again without a router violation and passing sign-off's layout and timing
checks at both levels. DRC, LVS, power and IR were not run on it.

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
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 1302 hold buffers.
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

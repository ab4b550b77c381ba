Release 1.1 candidate against sign-off: hold, slew and clock slew
=================================================================

Commit 235db28 holds the lane of run ``lane-9`` (stitched gate by gate,
25 ps minimum input delay) and the top of run ``top-8`` (spine repeaters,
crosstalk cures off, shares ordered nearest flop first). Their stage-by-stage
builds had been judged by the flow's figures and by parts of sign-off, and
no whole sign-off had run on them. This record follows the first clean
builds of that commit through sign-off, the faults they showed, their
causes and the changes that followed, judged on the layouts of runs
``lane-10`` and ``top-9``.

Clean builds
------------

A fresh clone of 235db28, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_RUN_JOBS=11``. Both levels reached GDS with the
flow's figures of the stage-by-stage builds: 54,030 routed cells and
+9.7 ps of hold in the lane, 31,279 routed cells and +9.0 ps of hold at the
top. The lane reached GDS in 2.9 minutes and the top in 5.6.

The lane's whole sign-off gave::

   SIGNOFF PASS dmvr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9579.5 wire_length_um=3.5605e+05 power_mw=55.59 period_ns=0.943 setup_slack_ns=0.041935 hold_slack_ns=0.00915 ...

Setup is +41.9 ps at SS in ``func``, ``capture`` and ``bist`` and +878.6 ps
in ``shift``, and hold +9.2 ps at FF in all four modes (+15.2 ps at SS).

While the top's sign-off ran, the chain map (``make chain-map``) stopped on
the top's netlist: chain 4 passes ``u_bist_ctrl._0633_``, a CKINVDCx20 that
setup repair put on its scan path, and the map knew only the INV cells as
inverters. The scan shift check reads the chains through the same map and
would have failed too. Commit 6a65af1 takes CKINVDC cells as inverters in
the map, the scan shift check and the floorplan check's trace; the scan
shift check then passed on that build's final netlists. The run was
stopped, and a second clean clone, of 6a65af1, started the same command.
Its lane gave the same sign-off figures.

The top's sign-off parts
------------------------

Beside that run, ``signoff run signoff/dmvr_top.toml --only
parasitics,electrical,slack -j 4`` ran on the top of the first clean build
(``top-8``)::

   PASS  parasitics   3 of 3 items passed, 2633 s
   FAIL  electrical   21 of 25 items passed, 2633 s
           fail slew/func/SS: 4 pins over; worst load_slew25475/A 0.3659 ns (at most 0.32), u_lane_2/scan_en 0.3349 ns (at most 0.3199)
   PASS  slack        84 of 84 items passed, 2633 s
   figures: period_ns=0.943 setup_slack_ns=0 hold_slack_ns=0.005724

The four pins, over the limit at SS in ``func``, ``shift`` and ``capture``,
are ``load_slew25475/A`` (365.9 ps), ``u_lane_2/scan_en`` (334.9 ps) and the
SE pins of ``u_reset_ctrl.lane_rst_n[2]`` and ``[3]`` (330.3 and 330.0 ps).
Hold at FF reads +5.7 ps, against the 7.5 ps that the top must keep, on the
scan hop ``u_result_merge.pair_info[2][14]`` to ``pair_info[2][18]``, where
the flow read +9.0 ps. The second clean run was stopped too.

Causes
------

Hold. A timing session of the flow that reads sign-off's FF parasitics in
place of its own gives +5.74 ps on that hop, sign-off's figure, so the gap
lies in the extraction. Over the 4,939 hold ends under 30 ps, sign-off's
parasitics give up to 5.0 ps less hold than the flow's (median 0.5 ps
less), worst on scan hops between result-merge registers whose clocks part
high in the tree: the capture clock of the worst hop arrives 48.7 ps after
the launch clock on sign-off's wires and 44.7 ps on the flow's. Sign-off's
extraction gives the trunk nets of the clock 3% to 9% more capacitance
(``clknet_2_0_0_clk`` 28.9 fF against 26.4 fF) and the leaf nets less. The
flow's extraction options (coupling reach, context depth, exact pricing)
changed none of its figures.

Slew. All four pins hang on one net of the scan-enable tree, driven by a
BUFx2 that setup repair put in during global placement, which carries
43 fF over 139 um. The flow's timer reads 197 ps at ``load_slew25475/A``.
With ``scan_en`` freed from its case analysis it reads 368 ps there and
lists exactly sign-off's four pins, and OpenROAD's timer on the flow's own
parasitics reads 367 ps. The functional constraints hold ``scan_en`` and
``test_mode`` at 0, the flow's timer takes no slew on a net that a constant
holds, and every repair of slew, load and fan-out ran in the functional
mode, so the scan-enable tree was never repaired. Sign-off reads its slew
in every mode.

Clock-path slew. The project's clock slew check times with the flow's
timer on sign-off's parasitics. Run on ``top-8`` in a scratch session, it
read four clock-buffer inputs over the 75 ps limit at SS
(``clkbuf_leaf_81_clk/A`` at 79.5 ps), where the flow's own parasitics give
none over it and sign-off's slew reports list no clock pin. The check
would have failed.

Changes
-------

* Commit 7bcc1c6 aims the top's ECO stage at 13 ps of hold: the 7.5 ps
  that the top must keep and the 5.0 ps of the extraction gap. On the top
  of ``top-8`` the stage added 186 hold buffers, and the flow's timer on
  sign-off's extraction of the result read +12.1 ps at FF in ``func``.
* Repair of slew, load and fan-out, in detailed placement, after the clock
  tree and on the global routes, now frees the test ports of their case
  analysis (``repair_rules`` in ``flow/repair.tcl``, ports in
  ``TEST_PORTS``) at both levels.
* The top's clock tree aims at 50 ps of slew, not 60.

One attempt was dropped: the tree at 50 ps with 40% of every slew limit
kept in hand on the global routes, but without freeing the test ports
(run ``topslew-1``). Repair then added 6,010 slew buffers, and OpenROAD's
timer still read 49 pins of the scan-enable tree over 320 ps.

Runs ``lane-10`` and ``top-9``
------------------------------

Both levels were rebuilt with the three changes in ``build/``. Repair in
detailed placement found nothing more to do in the lane (51,847 placed
cells, as in ``lane-9``), and the lane's clock tree stage, which now sees
its scan-enable tree, gives 54,047 routed cells, +35.5 ps of setup and
+9.8 ps of hold in the flow. The top has 28,721 routed cells, +66.3 ps of
setup at SS in the flow, where the lockup latches no longer borrow time,
and +13.1 ps of hold.

OpenROAD's timer on the flow's parasitics of ``top-9`` reads no pin over
its slew limit in ``func`` or ``shift`` at SS. One net stands within 10%
of 320 ps: the hold buffer ``hold25315`` reaches 299.8 ps at its output and
302.5 ps at the D pin of ``u_result_merge.pair_info[3][34]``.

``signoff run signoff/dmvr_lane.toml --only parasitics,electrical,slack,clocks``
passed every item on ``lane-10``. ``signoff run signoff/dmvr_top.toml --only
parasitics,electrical,slack -j 8`` on ``top-9`` was stopped, to leave the
cores to the clean run below, after eight of its twelve timing sessions.
Those read no pin over the slew limit and these worst slacks:

======= ======== ============== =========== ======================================
Mode    Corner   Setup          Hold        Worst hold end
======= ======== ============== =========== ======================================
func    SS       +170.7 ps      +31.5 ps
func    FF       +449.1 ps      +7.6 ps     ``u_result_merge.pair_data[2][140]``,
                                            a scan hop
capture SS       +170.7 ps      +31.5 ps
capture FF       +449.1 ps      +7.6 ps
shift   FF       +832.3 ps      +7.6 ps
======= ======== ============== =========== ======================================

The first setup path of each report is a register-file read, not the
worst end of the lockup latches, which the flat check below reads. Hold at
FF is +7.6 ps where the flow reads +13.1 ps: on this tree the extraction
gap reaches 5.5 ps.

The own checks ran on the netlists and parasitics that these runs exported
(``SIGNOFF_OUT`` pointed at them):

* clock-path slew: no clock pin over 75 ps at either level in any mode;
  least margin 16.7 ps, at SS inside a lane (58.3 ps).
* flat timing, all four modes at SS and FF: setup +27.2 ps at the lockup
  latch ``scan_lockup_11``, +42.6 ps at flip-flops past the latches,
  +183.0 ps at the register files' pins; hold +7.5 ps at FF, inside
  ``u_lane_1``; at the lane edges at least +107.3 ps of setup and +26.8 ps
  of hold.
* scan shift: 16 chains of 7,077 or 7,078 flip-flops, 145 latches, flush,
  walking one and capture of 12,973 predicted flip-flops with no wrong bit.

A clean ``make signoff`` of commit 0a097c9 then ran on these layouts
(``runs/release_1_1.rst``).

What was not done
-----------------

* The extraction gap itself is not closed: the flow's extraction and
  sign-off's differ on the clock trunks, and the top's ECO aim covers the
  gap measured on two trees (5.0 and 5.5 ps), not a bound on it.
* Why the flow's timer takes no slew under a constant was inferred from its
  figures with and without the case analysis, not read from its source.
* ``topslew-1`` was judged on OpenROAD's timer alone, not by sign-off.

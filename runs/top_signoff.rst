Top sign-off
============

The top's whole sign-off reads the routed top with the lanes as hardened
blocks: their LEF, their three timing views and their GDS. Each lane counts
in power with the figure of its own run, and its timing comes from its views,
so the own flat timing check covers paths across the boundary.

First whole run, on ``top-5``
-----------------------------

The first whole run, ``signoff run signoff/dmvr_top.toml -j 4``, read the
routed top of run ``top-5`` on the views and GDS of ``lane-5``, with the
constraints of f1d71a7 and the configuration of 037912b. It took 2 hours
(7,284 s), most of it in the DRC deck on 568 of the die's 2,838 windows of
10 um. It passed 27 checks and failed three::

    FAIL  structure    6 of 7 items passed, 68 s
            fail listed: 26 [[allow]] names that match no finding: unread_input win_data[485], ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail dmvr_lane: build/signoff/dmvr_lane/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s

The top passes the reserved window bits on to the lanes, so only the lane
leaves them unread, and the top's allowance for them matched nothing. It was
taken out of the top's configuration (037912b, which the run already had in
every other respect). The lane had not passed a whole run on its GDS, and no
figures had been recorded.

The RTL and equivalence checks passed once the lanes' scan inputs were held
at 0 in the proofs: the RTL ties them low, stitching drives them from the
top's chains, and with scan_en at 0 no lane reads them, which the lane's own
proof shows with those inputs left free. An earlier try that named the lane
pins among the rewired ports failed, since that list takes only ports.

============================== =========================================================
Figure                         ``top-5``, whole run
============================== =========================================================
worst setup slack              0 ps, in func, capture and bist at SS and TT, at a lockup
                               latch that borrows time (the latch's D)
worst hold slack               +9.0 ps, FF
shift setup and hold           +736.7 ps and +26.4 ps, SS
port skew, core clock          33.8 ps at SS (at most 47.2)
clock slew at the registers    44.4 ps at TT (at most 60)
static IR drop                 1.31% VDD at u_lane_1, 1.42% VSS at u_lane_4 (at most 2%)
power                          479.2 mW on the workload at TT, 451.3 mW of it the lanes'
DRC                            0 judged markers; 516,900 in 16 rules that stock blocks break
lvs, antenna, routing          pass (antenna: the kit has no rules)
============================== =========================================================

Not run: flat timing across the boundary, which is the project's own check.

Whole run on ``top-6``
----------------------

Run ``top-6`` was routed on the views and GDS of ``lane-6`` with the same
constraints. Its whole run, ``signoff run signoff/dmvr_top.toml -j 8
--record``, took 1 hour 45 minutes (6,304 s) after the lane's own whole run had
passed, and gave SIGNOFF PASS with 29 checks passed. A first start of it was
stopped after 15 minutes, because the open rows of the top in
``signoff/pending`` were stale and failed every check that they named.

============================== ======================= =======================
Figure                         ``top-5``               ``top-6``
============================== ======================= =======================
worst setup slack              0 ps (latch borrows)    0 ps (latch borrows)
worst hold slack               +9.0 ps, FF             +7.5 ps, FF
shift setup slack (SS)         +736.7 ps               +743.5 ps
port skew, core clock          33.8 ps                 33.7 ps
clock slew at the registers    44.4 ps                 44.9 ps
static IR drop                 1.31% VDD, 1.42% VSS    1.31% VDD, 1.42% VSS
power on the workload (TT)     479.2 mW                480.4 mW
judged DRC markers             0                       0
verdict                        FAIL (structure,        PASS
                               levels, record)
============================== ======================= =======================

Own checks on the final netlists
--------------------------------

``make -k check-all`` on the netlists and parasitics that sign-off wrote for
``lane-6`` and ``top-6``:

================== ==============================================================
Check              Result
================== ==============================================================
check-reset-x      pass: no unknown in 1,076 core, 96 APB and 51 TAP samples
check-bist         pass: no flag in the clean run, flag 75 alone with the fault
                   planted in lane 6, macro 3
check-scan-shift   pass: 16 chains of 7,077 or 7,078 flip-flops, 0 of 64 bits
                   wrong on each
check-vt           pass
check-ir-sum       pass: 2.00% on VSS and 1.85% on VDD at 1.25 times the
                   signed-off power, 1.57% and 1.45% in the stated case
check-clock-slew   pass, with nothing to measure, since no SDC sets a
                   clock-path slew limit
check-flat-timing  FAIL
================== ==============================================================

Flat timing reads both netlists with each lane's parasitics at its eight
places. It misses in func, capture and bist::

    func     SS       -0.0307   -0.0307    0.0046     -0.053      0.000     0.0046  hold_into/u_lane_5 MISS
      setup: u_lane_6/u_bist.bist_fail[0]$_DFF_P_/QN -> u_bist_ctrl.pair_fail[3][0]$_DFF_P_/D
    func     FF        0.0673    0.3050   -0.0107      0.000     -0.611    -0.0107  hold_into/u_lane_5 MISS
      hold: u_input_spine.branch_win_data[780]$_DFF_P_/QN -> u_lane_5/u_input.row_l1[38]$_DFF_P_/D

The hold misses also appear in shift at FF. Every other lane's inputs hold by
+6.8 ps or more, and every lane's outputs by +92.6 ps or more. On ``top-5``
with ``lane-5`` the same check passed (+5.5 ps of hold at FF, 0 ps of
setup). Sign-off times the lanes from their timing views, and it passes both
paths on ``top-6``. So the views read these boundary paths 10 to 40 ps better
than the flat netlist does. The cause has not been traced. It may be the
clock pin's slew, which the views, written without a driving cell, take as
ideal. The next run must find it, and then either write the views to match
the flat netlist or give the top's repair a boundary margin of that size.

Whole run on ``top-7``
----------------------

Run ``top-7`` was routed on the views of ``lane-7``, which now carry the
lane's extracted wires, with the 75 ps clock-path slew limit in every mode
(scripts of a9b9dee). ``signoff run signoff/dmvr_top.toml -j 12 --record``,
started from a checkout at commit b27fd4c, took 1 hour 56 minutes and gave
SIGNOFF PASS with 29 checks passed, the locked die area goal included. Its
figures are recorded in ``runs/signoff.csv``.

::

    PASS  slack        84 of 84 items passed, 4446 s
    PASS  ir           2 of 2 items passed, 5478 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dmvr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ========================== ==========================
Figure                         ``top-6``                  ``top-7``
============================== ========================== ==========================
worst setup slack (SS)         0 ps at a lockup latch     0 ps at a lockup latch
worst hold slack (FF)          +7.5 ps                    +7.9 ps
static IR drop                 1.31% VDD, 1.42% VSS       1.30% VDD, 1.41% VSS
summed IR drop at 1.25 times   1.85% VDD, 2.00% VSS       1.90% VDD, 2.00% VSS
power on the workload (TT)     480.4 mW                   478.4 mW
clock slew at the registers    44.9 ps (TT)               46.1 ps (TT)
routed cells                   48,487                     50,200
DRC windows judged             568 of 2,838               568 of 2,838
flat timing                    misses (-30.7, -10.7 ps)   passes
============================== ========================== ==========================

The summed figure comes from ``make check-ir-sum`` on the reports of
``lane-7`` and ``top-7``. ``runs/ir_report.rst`` is still the report of
``lane-6`` and ``top-6``, because its generator holds each level's figures
to ``runs/signoff.csv``, and the lane's whole run on ``lane-7`` was not
recorded there.

The lane's figures were recorded afterwards from a clean rebuild, and
``runs/ir_report.rst`` was regenerated from the release runs of e6c9b4f,
in which the top passed under the release bars (``runs/release.rst``).

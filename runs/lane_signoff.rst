Lane IR drop and sign-off
=========================

The lane's share of the drop is 0.4% of VDD on each rail. Sign-off solves
the grid from the lane's M6 supply pins, which the top feeds, with the
workload's power and the stated power of each register file. Run ``lane-5``
dropped 0.61% on VDD and 0.63% on VSS::

    fail drop/VDD: 0.61429 % (at most 0.4), 4.3 mV at g_original[1].u_ram.u_macro (139.336, 77.664)
    fail drop/VSS: 0.62829 % (at most 0.4), 4.4 mV at g_window[1].u_ram.u_read_gate.u_icg (34.128, 136.08)

Causes
------

The worst VDD point was a 32x46 register file. Its supply pins are
horizontal on M4, and the core's M5 straps, 5.4 um apart, crossed each macro
once per rail, so its whole current passed a few V4 cuts.

The voltage map of the first trial below showed the rest. Every point over
2.8 mV lay in a row beside a macro or in the 8 um column between two window
pairs. The grid's keep-out around each macro equalled the rows' 2 um halo, so
the core straps stopped exactly where the rows beside the macro begin, and
their rails got no via up over the width of the macro (PDN-0257 in the grid
log of the trial). The leaf clock buffers, which draw the most current of any
cell, then fed it along 0.018 um rails to the next strap.

Trials
------

Each trial was a copy of the flow's scripts in a scratch build, routed to
the final stage and judged by sign-off's ``ir`` check alone, on the RTL of
commit 96594a5.

=========================================== ========== ========== ==========
Grid                                        VDD        VSS        setup (ps)
=========================================== ========== ========== ==========
``lane-5``: core straps only                0.614%     0.628%     +30.1
M5 straps every 1.08 um over the macros     0.336%     0.624%     +23.1
and the grid's keep-out at 1 um             0.335%     0.456%     +32.0
and the core M5 offset moved to 1.1 um      0.405%     0.337%     +27.5
1 um keep-out, core M5 every 2.7 um         0.176%     0.180%     +29.7
the same with the offset at 1.1 um          0.186%     0.278%     +31.4
=========================================== ========== ========== ==========

Setup is the flow's, at SS on the extracted routed wires. The fifth grid was
committed (3c75c9d) and routed as run ``lane-6``, whose layout equals that
trial's: setup +29.7 ps and hold +8.5 ps in the flow, 0 overflow, 0 router
markers, 60,082 cells at 58.2% utilization. The straps every 2.7 um take
about one M5 track in eleven, and global routing still had no overflow.

Whole run on ``lane-6``
-----------------------

``signoff run signoff/dmvr_lane.toml -j 6 --record`` on run ``lane-6`` took
42 minutes and gave SIGNOFF PASS, with 27 checks passed and the figures
recorded in ``runs/signoff.csv``. The RTL check, which ``lane-5`` had failed
on the register pairing of the retimed filters, passed with 2,643 of 43,170
compare points resting on random cycles, and the reserved window bits were
accepted as listed.

============================== ========================== ==========================
Figure                         ``lane-5``                 ``lane-6``
============================== ========================== ==========================
static IR drop                 0.61% VDD, 0.63% VSS       0.18% VDD, 0.18% VSS
worst setup slack (SS)         +35.2 ps                   +35.2 ps
worst hold slack (FF)          +7.1 ps                    +8.1 ps
shift setup slack (SS)         not kept                   +885.6 ps
clock slew at the registers    not kept                   38.5 ps (at most 60)
port skew                      not kept                   8.5 ps (at most 47.2)
power on the workload (TT)     56.4 mW                    56.4 mW
DRC                            0 judged markers           0 judged markers, 45 of 224 windows
verdict                        FAIL (ir, rtl, structure)  PASS
============================== ========================== ==========================

Whole run on ``lane-7``
-----------------------

Run ``lane-7`` adds the 75 ps clock-path slew limit to every mode's
constraints and writes the timing views with the extracted wires (scripts of
a9b9dee). The limit changed the flow's repair a little, and the lane came
out with 1,069 fewer cells. ``signoff run signoff/dmvr_lane.toml -j 6``,
started from a checkout at commit 0642d2a, took 33 minutes and gave SIGNOFF
PASS with 29 checks passed, the locked die area goal included. The run was
made without ``--record``, so ``runs/signoff.csv`` still holds the lane's
figures of ``lane-6``, and the record check found the new figures within its
tolerance of them.

::

    PASS  ir           2 of 2 items passed, 1692 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmvr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================== ========================== ==========================
Figure                         ``lane-6``                 ``lane-7``
============================== ========================== ==========================
static IR drop                 0.18% VDD, 0.18% VSS       0.22% VDD, 0.19% VSS
worst setup slack (SS)         +35.2 ps                   +42.1 ps
worst hold slack (FF)          +8.1 ps                    +7.7 ps
shift setup slack (SS)         +885.6 ps                  +883.1 ps
clock slew at the registers    38.5 ps (at most 60)       39.4 ps (at most 60)
port skew                      8.5 ps                     12.0 ps
power on the workload (TT)     56.4 mW                    56.2 mW
routed cells                   60,082                     59,013
verdict                        PASS                       PASS
============================== ========================== ==========================

Since then the lane was rebuilt from a clean checkout of 5c3a8bd, with
final reports equal to those of ``lane-7``, and its whole run with
``--record`` (20.5 minutes at 14 cores) gave SIGNOFF PASS and wrote the
lane's figures to ``runs/signoff.csv``. The release run of e6c9b4f then
passed under the release bars (``runs/release.rst``).

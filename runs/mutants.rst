Mutant survivors
================

The whole sign-off runs ``lane-6`` and ``top-6`` passed the mutant bars, but
nine mutants survived the bench, five in the lane and four at the top. Each
was traced through the RTL to find the test that would catch it. Two of the
lane's survivors change only what the lane's own ports can provoke and the
top never does: a reset that meets a BIST read on the lane's command bus
(mutant 9), and ``scan_en`` at 1 with the design in function (mutant 18).
A second bench on the lane's ports, ``tb/dmvr_lane_port_tb.sv``, now
catches both (section Lane port bench below). The other seven are caught by
no run within the bench's limits: six change no output of the top, and one
needs more results than the bench has time for. Their reasons stand in the
specification (section Verification).

Runs
----

Both checks were run alone on the working tree after commit 3559a76, with
the bench of that commit::

    signoff run signoff/dmvr_lane.toml --only bench,mutants --out build/h_mut/lane -j 4
    signoff run signoff/dmvr_top.toml --only bench,mutants --out build/h_mut/top -j 4

The draw is the same as in the whole runs, and so are the survivors. The
lines of the reports:

.. code-block:: text

   lane  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   lane  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   top   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   top   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

=========== ====================== ==================== ==========================================
Level       Run                    All mutants          Control mutants
=========== ====================== ==================== ==========================================
lane        ``lane-6``, before     27 of 30             18 of 20
lane        ``build/h_mut/lane``   27 of 30             18 of 20
lane        ``build/h_mut2/lane``  29 of 30             18 of 20, with the lane port bench
lane        ``closure-2``          29 of 30             18 of 20, with the lane port bench
top         ``closure-2``          28 of 30             18 of 20
top         ``top-6``, before      28 of 30             18 of 20
top         ``build/h_mut/top``    28 of 30             18 of 20
=========== ====================== ==================== ==========================================

The twelve runs took 8.5 s of wall time together in the lane's run and 7.8 s
in the top's, against the limit of 40 s. With the bench's build, the bench
check took 83 s and 101 s, and the mutant check 337 s and 1,095 s.

Survivors
---------

=========== ====== ==================================================== =================================================
Level       Number Change                                               Why the top-level bench misses it
=========== ====== ==================================================== =================================================
lane        9      reset of ``u_bist.original_read`` lost               no input of the top reaches it; now caught by
                                                                        the lane port bench, ``reset_bist``
lane        18     ``wen_in`` of original macro 3 held at 1             seen only while ``scan_en`` is 1; now caught by
                                                                        the lane port bench, ``test_clock``
lane        28     SAD lane valid 0 held at 1                           changes no output
lane        99     release condition of ``offset_y`` inverted           changes no output
lane        109    y divider's step flags set, not cleared, in reset    changes no output
top         10     bit 6 of ``SUBBLOCKS_OUT``'s low half held at 0 in   needs 65,536 results, about 160 s of simulation
                   the carry
top         14     bit 0 of the sum of search filter tap 8 of L1 in     changes no output
                   lane 1
top         101    candidate enable of lane 6 held at 1                 changes no output
top         110    line buffer gate of lane 0 open from cycle 0         changes only power
=========== ====== ==================================================== =================================================

Mutant 14 was first taken for a rounding fault, and six directed cases were
built from the reference model to catch it: odd samples in one row of one
list put search samples exactly on a rounding boundary of the half-pel pass,
with the centre SAD at 341, one above the early-termination threshold. The
top's run with them (``build/h_mut/top``, since overwritten) still left 14
alive, because the mutant inverts bit 0 of the whole sum, which the rounding
and the shift never pass on. A scratch build (``build/h_mut/scratch``, with
a copy of the RTL) in which tap 8 of L1 inverts bit 0 of its near sample in
every lane instead, which does move the rounding, failed the ``directed``
run already on the existing cases, at subblock 2. The six cases
therefore added nothing and were taken out again.

Mutant 10 would need a run of about 2.1 million cycles, because
``SUBBLOCKS_OUT`` counts one info beat per subblock and subblocks come at
most once every 32 cycles. At the measured 12 us of simulated time a second
that is about 160 s, four times the limit for all twelve runs.

Lane port bench
---------------

The lane's sign-off bench is the top-level bench, which reaches the lane
only as ``dut.u_lane_0``. The top's BIST controller drops ``bist_en`` before
it resets the lanes, and its reset tree resets the controller in the same
cycle as the lanes, so no run of it holds a BIST read on a lane's command bus
through a lane reset. Its runs also hold ``scan_en`` at 0 throughout, since
the gate-level runs of the same bench would shift the chains. The bench
``dmvr_lane_port_tb`` drives the lane's ports directly and reads only
``bist_fail``. It stands in ``signoff/dmvr_lane.toml`` as an extra bench,
which sign-off runs for coverage and mutants but not at a release and not in
the gate-level simulation. Its two runs:

``+test=reset_bist``
   At five addresses of the original macros, BIST writes and reads back
   background 0, then holds a read of background 1 on the command bus
   through a 16-cycle reset, and idles the bus in the release cycle. No flag
   may rise. A command register that kept its state through the reset
   compares the macro's held 0 with the 1.

``+test=test_clock``
   At each of the 128 addresses, BIST writes background 0 into every macro,
   holds the bus idle with background 1 for three cycles with ``scan_en`` at
   1, which opens every port clock, and reads the address back. No flag may
   rise. A macro whose write enable pin ignores the idle port writes the 1s.

Both pass on the RTL. Before the run through sign-off, each was run by hand
against a copy of the RTL with the mutant written in (the reset of
``original_read`` removed; ``wen_in`` of every original macro tied to 1):
``reset_bist`` failed with flags ``f00`` at all five addresses, and
``test_clock`` failed with flags ``f00``, while each passed on the other
copy.

The bench, coverage and mutant checks were then run alone on the working
tree (``signoff run signoff/dmvr_lane.toml --only
design,bench,coverage,mutants --out build/h_mut2/lane -j 4``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 468 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   9,all,caught,dmvr_lane_port_tb.test=reset_bist,...
   18,all,caught,dmvr_lane_port_tb.test=test_clock,...
   note: all: 90.0% by the design's own bench alone, which is what binds at a release

The draw is unchanged. Lane mutants 28, 99 and 109 survive as before. At a
release sign-off counts only the design's own bench, so the release bars
still see 27 of 30 in the lane; both are above the bar of 26. The two runs
together take under 0.1 s of simulation.

Not done
--------

No proof beyond sign-off's own was run for the six survivors that change no
output of the top, and sign-off's did not decide them within its time limit. The reasons in the specification come from reading the RTL. A
bench assertion on the line buffer's clock gate, as an idea for mutant 110,
cannot be written, because sign-off does not let the bench reach inside the
design.

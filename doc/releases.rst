Releases
========

A release of Triller-DMVR is a commit from whose clean checkout one ``make
signoff RELEASE=1`` rebuilds ``dmvr_lane`` and ``dmvr_top`` to GDS, gives
SIGNOFF PASS at both levels under the release bars, passes the own checks
and writes the hand-off views. The release bars compare sign-off's figures
with the record in ``runs/signoff.csv`` and write none, so both levels are
recorded first by a ``make signoff`` or a sign-off run with ``--record``.
Run names are those of ``runs/runs.csv``.

Release 1.0
-----------

Release 1.0 is commit e6c9b4f, on the RTL frozen at commit 96594a5. A ``make
signoff RELEASE=1`` from a clean checkout of that commit rebuilt both levels
to GDS, gave SIGNOFF PASS at ``dmvr_lane`` and ``dmvr_top`` under the release
bars (sign-off 1.6d), passed every own check on the final netlists, flat
timing across the lane boundary included, and wrote the hand-off views
(``runs/release.rst``). It took 157 minutes at 11 cores. Its layouts are
those of runs ``lane-7`` and ``top-7``, repeated exactly.

Signed off at 46f0e24
~~~~~~~~~~~~~~~~~~~~~

The closure run ``closure-2`` is a ``make signoff`` of a clean checkout of
commit 46f0e24, which is commit dbf44f1 with a bench on the lane's ports.
Commit dbf44f1 added the ECO stage and the register files' flat timing
figure. The run rebuilt both levels to GDS through the ECO stage, which
found nothing to repair, gave SIGNOFF PASS at ``dmvr_lane`` and
``dmvr_top`` with ``--record``, passed all own checks and wrote the
hand-off views, in 152 minutes (``runs/closure.rst``). Its final DEFs equal
release 1.0's byte for byte, and its recorded figures equal those in
``runs/signoff.csv``, which it left unchanged. Without ``RELEASE=1``, ``make
signoff`` took 152 to 167 minutes at 11 cores on release 1.0.

Release 1.0 is therefore signed off at commit 46f0e24, which rebuilds it.
The commits after 46f0e24 serve release 1.1.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The figures come from run ``closure-2`` on commit 46f0e24
(``runs/closure.rst``). They equal those of ``closure-1`` on dbf44f1 and of
the release runs of commit e6c9b4f (``runs/release.rst``), except for the
lane's mutants. Both read the layouts of ``lane-7`` and ``top-7``, on the RTL
of commit 96594a5. Sign-off's figures are those that ``runs/signoff.csv``
records and that the release runs matched, and the own checks' come from the
same final netlists. Figures from other runs name them.

============================== ============================ ======================================= ===============
Target                         Limit                        Result                                  Run
============================== ============================ ======================================= ===============
lane setup, every mode         0, SS, 28 ps uncertainty     +42.1 ps (sign-off, all four modes)     ``lane-7``
lane hold, every mode          0, SS and FF, 8 ps           +7.7 ps (sign-off, all four modes)      ``lane-7``
top setup, every mode          0, SS                        0 ps at a lockup latch that borrows     ``top-7``
                                                            time (sign-off), and in flat timing
                                                            +42.2 ps at flip-flops and ports past
                                                            the latches, +184.0 ps at the register
                                                            files' pins
top hold, every mode           0, SS and FF                 +7.9 ps (sign-off)                      ``top-7``
flat timing, both levels       0, SS and FF                 setup 0 ps at a lockup latch, +42.2 ps  ``top-7``
                                                            past the latches, +184.0 ps at the
                                                            register files, hold +7.7 ps
clock-path slew                75 ps at SS, every mode      62.8 ps top, 55.3 ps lane               ``top-7``
throughput                     one subblock per 32 cycles   32 cycles                               bench workload
latency                        fixed, at most 450 cycles    282 cycles, spread 0                    bench workload
latency at 1 and 3 offsets     at most 450 cycles           403 and 242 cycles                      ``tests/param``
lane utilization               54% placed                   55.2% placed, 57.8% routed with the     ``lane-7``
                                                            clock tree and hold buffers
lane outline                   at most 21,900 um2           158.382 x 138.240 um, 21,894.7 um2      ``lane-7``
top outline                    at most 276,200 um2          423.360 x 652.320 um, 276,166 um2 core  ``top-7``
plain channels                 at most 12 um                10.8 um                                 ``top-3``
SLVT share                     at most 35% of cells         lane 9.8%, top 6.4%                     ``lane-7``,
                                                                                                    ``top-7``
DRC and LVS                    no error beyond a stock      pass at both levels                     ``lane-7``,
                               block's                                                              ``top-7``
static IR drop                 lane 0.4%, top 2.0% per      lane 0.22% VDD and 0.19% VSS, top       ``lane-7``,
                               rail                         1.30% VDD and 1.41% VSS                 ``top-7``
summed IR drop                 3% at 1.25 times             1.90% VDD, 2.00% VSS                    ``top-7``
power on the workload          none                         56.2 mW a lane, 478.4 mW in all         ``top-7``
                                                            (TT)
lane cells                     about 26,000                 48,325 at synthesis, 59,013 routed      ``lane-7``
top's own cells                about 14,000                 13,471 at synthesis, 50,200 routed      ``top-7``
scan                           16 chains within 2%          7,077 or 7,078 flip-flops, 147 lockup   ``top-7``
                                                            latches, and flush, walking one and
                                                            capture pass on the final netlists
BIST                           passes on the final netlist  passes through the TAP clean, with 24   ``top-7``
                                                            planted faults over every lane and
                                                            macro position, and in mid-traffic
mutants                        26 of 30, 14 of 20           lane 29, 18 (27, 18 with the top-level  ``closure-2``
                                                            bench alone, as at a release), top 28,
                                                            18
============================== ============================ ======================================= ===============

The lane is 1.86 times its cell estimate. The final filter alone holds about
31,000 cells and 9,400 flip-flops (line buffer, row store and the pipelined
8-tap passes), and the sizing parameter changes the count by little (the
specification's budget by unit gives the figures). ``SAD_OFFSETS_PER_CYCLE``
stays at 2. At 1 the lane is about 1% smaller, but its latency of 403 cycles
leaves 47 cycles of the limit and its read port must be split by phase.

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 closed these items:

* the specification, reference model and RTL at full size, frozen at
  96594a5
* the testbench, passing on the RTL with coverage and mutants at both
  levels
* synthesis, scan stitching, clock trees, routing and GDS of both levels
* the whole sign-off of each level under the release bars, from a clean
  checkout by one ``make signoff``
* the own checks on the final netlists (four-state reset, BIST, scan shift,
  Vt share, summed IR drop, flat timing and clock-path slew)
* the hand-off views (``make handoff``), the chain map (``doc/chains``), the
  IR report (``runs/ir_report.rst``) and the integration notes
  (``doc/integration.rst``)

No sign-off item was pending.

The flat timing miss of ``top-6`` is closed in release 1.0. The lane's
timing views had been written without the extracted wires, so the top was
repaired against arcs up to 243 ps short. The views now carry the wires and
agree with the flat netlist within 2 ps (``runs/flat_timing.rst``).

Runs ``closure-1`` (dbf44f1) and ``closure-2`` (46f0e24) closed these items
after the release:

* the scripted ECO stage on the routed database, which ``make signoff`` runs
  from its own checkpoint, and whose trials with raised hold aims repaired
  and routed again without a router violation at both levels, each passing
  sign-off's layout and timing checks (``runs/eco_trial.rst``)
* the worst setup at the register files' pins in flat timing
* a bench on the lane's own ports, which catches two of the nine former
  mutant survivors (``runs/mutants.rst``)
* one ``make signoff`` with ``--record`` from a clean checkout, passing at
  both levels with every own check
* one ``make signoff RELEASE=1`` from a clean checkout, passing at both
  levels under the release bars

Release 1.1
-----------

Release 1.1 is commit 6fcbb11, on the same frozen RTL. It recovers most of
the cells that the layout added in release 1.0 without doing work of the
design. The lane's scan chains are stitched gate by gate, its inputs carry
a minimum delay of 25 ps from what the top delivers, and the top's spines
carry planned repeaters in place of repair's generic buffers.

A ``make signoff`` with ``--record`` from a clean checkout of commit
0a097c9 (run ``record-1.1``) rebuilt both levels to GDS, gave SIGNOFF PASS
at ``dmvr_lane`` and ``dmvr_top`` (sign-off 1.6d), passed every own check
that it runs and wrote the hand-off views, in 193 minutes. The design and
flow files of 0a097c9 equal 6fcbb11's, and the two commits after it change
only the README, ``doc/`` and ``runs/``. A ``make signoff RELEASE=1`` from a
clean checkout of 6fcbb11 (run ``release-1.1``), whose ``runs/signoff.csv``
holds that record, rebuilt both levels to the same layouts, gave SIGNOFF
PASS at both levels under the release bars, matched all recorded figures
and passed the same own checks, in 146 minutes (``runs/release_1_1.rst``).
Both runs used 11 cores beside other work, and most of their time went to
the top's sign-off.

The chain map, which ``make chain-map`` runs apart, fails on the lane's scan
order (see Open at release 1.1). A change that passes it stands on branch
``scan-tiles`` for the next release (``runs/scan_tiles.rst``).

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The table gives the targets of release 1.1, with release 1.0's figures (runs
``lane-7`` and ``top-7``, ``closure-2``) and release 1.1's (runs ``lane-10``
and ``top-9``, from the clean ``make signoff`` of commit 0a097c9 and its own
checks, which the release run of commit 6fcbb11 repeated,
``runs/release_1_1.rst``). Cell counts come from ``make added-cells``.

============================ ================== ============ =============
Figure                       Target             Release 1.0  Release 1.1
============================ ================== ============ =============
lane routed cells            at most 55,000     59,013       54,047
lane hold buffers for shift  at most 1,000      4,997        504
lane power on the workload   below 56.16 mW     56.16 mW     55.59 mW
lane scan wire, flop to flop reported           21,246 um    24,578 um
top's added cells            counted, explained 36,746       15,390
spine repeaters              within 8,040       none         6,029
whole power on the workload  below 478.45 mW    478.45 mW    471.09 mW
lane setup, sign-off         at least +35 ps    +42.1 ps     +42.9 ps
top setup past the latches   at least +35 ps    +42.2 ps     +42.6 ps
lane hold, every mode        at least +7.5 ps   +7.7 ps      +9.0 ps
top hold, every mode         at least +7.5 ps   +7.9 ps      +7.6 ps
flat timing, hold at FF      passes             +7.7 ps      +7.5 ps
clock-path slew at SS        75 ps              62.8 ps      58.3 ps
summed IR drop, VDD, VSS     3% at 1.25 times   1.90%, 2.00% 1.89%, 2.00%
top shares of the chains     1.5 of nearest     up to 3.04   0.81 to 1.13
lane segments, chain map     1.5 of nearest     1.43         1.74, fails
lane placed utilization      54%                55.2%        55.2%
scan, BIST, Vt, reset-x      pass               pass         pass
============================ ================== ============ =============

Every target of the release is met but two. The lane's placed utilization
stays at 55.2%, held there by the RTL's growth after the outline was set
and by the locked die goal (specification, section Lane outline). The chain
map fails on the lane's segments, which run each clock gate's flops whole
and so sweep twice the ground where two gates' flops lie among each other.
The order of branch ``scan-tiles`` passes it at 1.33 with the same sign-off
setup, hold and power in the lane, but it changes both layouts, and the top
on it fails sign-off's electrical check on four pins
(``runs/scan_tiles.rst``). The top's hold at FF stands 0.1 ps above its
target. Sign-off's extraction reads it 5.5 ps below the flow's on this
tree, and the ECO stage aims at 13 ps to cover that gap
(``runs/signoff_gaps.rst``). The lane's routed cells fall by 4,966 and the
top's by 21,479. The scan wire that gate-by-gate stitching costs shows in
the lane's setup and power, which still improve on release 1.0.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (6fcbb11, design of 0a097c9, ``runs/release_1_1.rst``) closed
these items:

* the lane's chains stitched gate by gate with buffered long hops
* the lane's inputs at a minimum delay of 25 ps
* the top's spines repeated as planned
* the top's shares of the chains ordered nearest flop first
* the ECO stage aimed above sign-off's bar
* design-rule repair with the test ports freed
* the top's clock tree at 50 ps of slew
* one ``make signoff`` with ``--record`` from a clean checkout, passing at
  both levels with every own check that it runs
* one ``make signoff RELEASE=1`` from a clean checkout, passing at both
  levels under the release bars

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

These items stay open, with their reasons:

* The placed lane stands at 55.2% against the specification's 54%. The RTL
  grew after the outline was set, and the globally placed lane with its scan
  flip-flops already stands at 54.7%. At 54% the outline would need a core
  of about 22,400 um2, over the locked die goal of 21,900 um2, on an RTL
  that is frozen (specification, section Lane outline). Routed, the lane
  stands at 56.4%.
* The chain map (``make chain-map``) fails. The lane's segments, stitched
  gate by gate, read up to 1.74 times a nearest-neighbour order of the same
  flip-flops against its bound of 1.5, and the whole chains up to 1.66.
  Gates whose flip-flops lie among each other are swept one after another.
  The plain nearest-neighbour order would change gate 4,393 times against
  299, and bring back a hold buffer for shift with nearly every change.
  Branch ``scan-tiles`` runs each gate in tiles of 5 um and untangles each
  segment without a new change of gate. In trial ``lane-12`` the chain map
  passes at 1.33, with 466 gate changes, 791 shift hold buffers and 54,313
  routed cells, and sign-off's timing and power parts read setup +42.8 ps,
  hold +9.4 ps and 55.61 mW. It changes both levels' layouts, and the top
  on it (``top-10``, 977 more func hold buffers on a new tree) fails
  sign-off's electrical check on four pins behind a hold buffer (390.5 ps of
  slew against 320 ps at SS) while its hold at FF reads +11.3 ps. It has no
  whole sign-off, so release 1.1 goes without it (``runs/scan_tiles.rst``).
  The scan shift check passes on release 1.1's chains.
* The top's hold at FF is +7.6 ps, 0.1 ps above its target. The flow's
  extraction gives the clock trunks less capacitance than sign-off's and
  reads hold up to 5.5 ps higher. The ECO stage's aim of 13 ps covers the
  gap measured on two trees, and the extractions themselves were not
  brought together (``runs/signoff_gaps.rst``).
* Seven mutants survive every bench, three in the lane and four at the top
  (``runs/mutants.rst`` gives the reason for each). Six change no output of
  the top, and one needs 65,536 results, about 160 s of simulation against
  the bench's 40 s. None of the reasons is formally proved. The mutant bars
  pass at both levels. A bench on the lane's own ports now catches the
  lane's other two former survivors, but sign-off counts it only outside a
  release, so the release bars still see 27 of 30 in the lane.
* Sign-off's DRC deck samples windows rather than reading the whole die (45
  of the lane's 224, 568 of the top's 2,838).
* Power, IR and the timing of paths through the register files rest on
  their typical-only Liberty and are estimates. The BIST and scan
  simulations on the final netlists are zero delay.

Release 1.2
-----------

Release 1.2 stays on the frozen RTL and changes the layout of both levels.
The lane is widened to 161.892 um so that it is placed at 54%, its scan
bands are stitched in 5 um tiles of each clock gate's flip-flops so that the
chains run in placement order, hold repair leaves no delay cell far from
its loads, and the shift pass of hold repair is timed on the shift
constraints alone. The chain map now runs inside ``make check-all``, so
``make signoff`` fails where the chain order fails.

A ``make signoff`` with ``--record`` from a clean checkout of commit 0886fa2
(run ``record-1.2``) rebuilt both levels to GDS, gave SIGNOFF PASS at
``dmvr_lane`` and ``dmvr_top`` (sign-off 1.6d), passed every own check, the
chain map included, and wrote the hand-off views, in 164 minutes. Its
layouts are those of runs ``lane-13`` and ``top-12``
(``runs/release_1_2.rst``). A ``make signoff RELEASE=1`` from a clean
checkout of commit e3dc71b (run ``release-1.2``), whose
``runs/signoff.csv`` holds that record, rebuilt both levels to the same
layouts, gave SIGNOFF PASS at both levels under the release bars with
``release: true``, matched every recorded figure (17 of 17 in the lane, 18
of 18 at the top) and passed the same own checks, in 185 minutes. Release
1.2 is commit e3dc71b.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

============================ ================== ============= =============
Figure                       Target             Release 1.1   Release 1.2
============================ ================== ============= =============
lane placed utilization      54% within 0.5     55.2%         54.04%
lane outline                 at most 22,500 um2 21,894.7 um2  22,380 um2
top outline                  at most 281,900    276,166 um2   280,675 um2
                             um2
plain channels               at most 12 um      10.8 um       10.8 um
lane routed cells            at most 55,000     54,047        54,393
lane hold buffers for shift  at most 1,000      504           749
top's added cells            at most 15,390     15,390        15,205
lane setup, sign-off         at least +35 ps    +42.9 ps      +42.6 ps
top setup past the latches   at least +35 ps    +42.6 ps      +38.7 ps
lane hold, every mode        at least +7.5 ps   +9.0 ps       +9.2 ps
top hold, every mode         at least +7.5 ps   +7.6 ps       +12.4 ps
flat timing, hold at FF      passes             +7.5 ps       +9.2 ps
clock-path slew at SS        75 ps              58.3 ps       61.2 ps
summed IR drop, VDD, VSS     3% at 1.25 times   1.89%, 2.00%  1.44%, 1.60%
lane power on the workload   reported           55.59 mW      55.70 mW
whole power on the workload  reported           471.09 mW     471.95 mW
lane segments, chain map     1.5 of nearest     1.74, fails   1.39
top shares of the chains     1.5 of nearest     0.81 to 1.13  0.79 to 1.11
scan, BIST, Vt, reset-x      pass               pass          pass
============================ ================== ============= =============

Every target of the release is met. The power rises by 0.11 mW a lane,
with 245 more hold buffers for shift for 191 more changes of clock gate
and 180 more for function, against 189 fewer scan branch buffers and
3,482 um less scan wire. The top's hold at FF rises to +12.4 ps; on this
tree sign-off's extraction reads it 0.7 ps below the flow's, where release
1.1's tree had 5.5 ps.

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

* the lane placed at 54.04% in an outline derived from the frozen RTL, and
  the floorplan check held to 0.5 points
* the lane's chains in placement order, and the chain map in
  ``make check-all`` and so in ``make signoff``
* hold cells moved beside their loads, and delay cells freed for hold
  repair alone in the ECO stage
* the shift pass of hold repair timed without the functional clocks'
  exceptions
* the spine planner bounded
* one ``make signoff`` with ``--record`` from a clean checkout, passing at
  both levels with every own check
* one ``make signoff RELEASE=1`` from a clean checkout, passing at both
  levels under the release bars

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* Seven mutants survive every bench, three in the lane and four at the top
  (``runs/mutants.rst``), as in release 1.1.
* Sign-off's DRC deck samples windows rather than reading the whole die (48
  of the lane's 238, 581 of the top's 2,904).
* Power, IR and the timing of paths through the register files rest on
  their typical-only Liberty and are estimates. The BIST and scan
  simulations on the final netlists are zero delay.
* The flow's shift pass of hold repair still carries the functional false
  path through the lanes' scan inputs, so the top's hops into the lanes
  are padded for shift by the ECO stage alone.

Release 1.3
-----------

Release 1.3 changes the RTL of the top and its power grid's bumps, and lays
the top out once more. The TAP updates the BIST request and the instruction on
the falling edge of ``tck`` in Update-DR and Update-IR, as IEEE 1149.1 asks,
so that a BIST run starts while ``tck`` is stopped low after that edge. The
top's bumps stand in one array at the specification's 50 um pitch with VDD and
VSS alternating, where release 1.2 gave each rail a lattice of its own at that
pitch and so twice the bumps. The lane is unchanged and rebuilds with the
figures of ``lane-13``, and the top's layout is ``top-13``
(``runs/release_1_3.rst``).

A ``make signoff`` with ``--record`` from a clean checkout of commit 5829c76
(run ``record-1.3``) rebuilt both levels to GDS, gave SIGNOFF PASS at
``dmvr_lane`` and ``dmvr_top`` (sign-off 1.6d), passed every own check, the
chain map included, and wrote the hand-off views, in 186 minutes. No
run under the release bars (``RELEASE=1``) has been made of release 1.3
yet, so it is recorded, not released in the sense above.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

============================ ================== ============= =============
Figure                       Target             Release 1.2   Release 1.3
============================ ================== ============= =============
top's own cells, routed      counted            28,648        30,528
top's added cells            counted            15,205        17,176
top setup past the latches   0 at SS            +38.7 ps      +38.7 ps
top hold, every mode         0 at SS and FF     +12.4 ps      +8.4 ps
flat timing, hold at FF      passes             +9.2 ps       +8.4 ps
clock-path slew at SS        75 ps              61.2 ps       61.2 ps
SLVT share, top              at most 35%        4.87%         8.71%
top drop, VDD, VSS           2.0% each          0.970%,       1.256%,
                                                1.114%        1.188%
summed IR drop, VDD, VSS     3% at 1.25 times   1.44%, 1.60%  1.80%, 1.69%
whole power on the workload  reported           471.95 mW     475.04 mW
top shares of the chains     1.5 of nearest     0.79 to 1.11  0.75 to 1.16
bumps of each rail           50 um array        117 and 104   59 and 58
scan, BIST, Vt, reset-x      pass               pass          pass
============================ ================== ============= =============

Every target is met on half the bumps of release 1.2, with the grid of
release 1.2, which was therefore not strengthened. The lane's figures are
those of release 1.2. The top has 1,880 more cells. The changed netlist
moved its global placement, and one dealer flip-flop far from its logic
led the repair at the clock tree to more buffering and SLVT cells and then
to more hold buffers, which cost 3.1 mW of the whole power. The top's hold
at FF is +8.4 ps, 4.6 ps below the flow's own figure on this tree.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

* the TAP's updates on the falling edge of ``tck``, with a units test that
  stops ``tck`` low in Update-DR
* IR drop signed off on one bump array at a 50 um pitch with the rails
  alternating, and the bump sites of the integration notes moved to it
* one ``make signoff`` with ``--record`` from a clean checkout, passing at
  both levels with every own check

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

* No ``make signoff RELEASE=1`` has been run of release 1.3.
* Seven mutants survive every bench, three in the lane and four at the top
  (``runs/mutants.rst``), as in release 1.2.
* Sign-off's DRC deck samples windows rather than reading the whole die.
* Power, IR and the timing of paths through the register files rest on
  their typical-only Liberty and are estimates. The BIST and scan
  simulations on the final netlists are zero delay.
* The flow's shift pass of hold repair still carries the functional false
  path through the lanes' scan inputs, so the top's hops into the lanes
  are padded for shift by the ECO stage alone.

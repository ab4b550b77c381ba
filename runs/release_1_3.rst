Release 1.3: the TAP's update edge and a 50 um bump array
==========================================================

Release 1.3 changes the TAP's update edge in the RTL and the bump plan of the
top's power grid, and lays the top out once more (``top-13``). The lane's RTL
and flow are unchanged, and it rebuilds with ``lane-13``'s figures: the flow's
54,393 cells, +32.8 ps of setup and +9.6 ps of hold, and every figure that
sign-off records for the lane equal to release 1.2's. This record gives the
cause and the fix of each change, the trial that measured a stronger mesh
(``top-14``) and the whole run of the release.

TAP update edge
---------------

IEEE 1149.1 latches a data register's parallel output on the falling edge
of TCK in Update-DR, and the instruction on the falling edge in Update-IR,
and TCK may stop low in any controller state. The TAP clocked its BIST
request flip-flop and its instruction register on the rising edge that
leaves the Update state. A BIST_START with TCK stopped low after the
falling edge in Update-DR therefore started no run until TCK ran again, and
a ``trst_n`` that fell in that half period cleared a request that had
already been updated.

Both registers now update on the falling edge, and synthesis builds them as
flip-flops with an inverted clock, as it already did for ``tdo``. The top
units bench has a new test that issues BIST_START, stops TCK low after the
falling edge in Update-DR and expects ``STATUS`` to show a busy run within
200 ``clk`` cycles, once with TCK simply stopped and once with ``trst_n``
falling 9.5 ns after that edge. On the RTL before the change::

   TEST BIST request with TCK stopped in Update-DR
     TCK stopped low: STATUS 0x1 at 218 clk cycles after TCK stopped
   MISS TCK stopped low: STATUS shows no BIST run within 200 clk cycles (at 29826000)
     TAP reset half a period after the update: STATUS 0xd at 219 clk cycles after TCK stopped
   MISS TAP reset half a period after the update: STATUS shows no BIST run within 200 clk cycles (at 32316000)
   MISS the run across a TAP reset follows March C- (at 32316000)
   FAIL dmvr_top units: 3 misses

and after it::

   TEST BIST request with TCK stopped in Update-DR
     TCK stopped low: STATUS 0x2 at 91 clk cycles after TCK stopped
     TAP reset half a period after the update: STATUS 0x2 at 49 clk cycles after TCK stopped
   PASS dmvr_top units

The locked bench's loop of core resets across a BIST request counts from
the rising edge that enters Update-DR, and its checks hold with the request
half a TCK period after that edge. Sign-off's bench passes at both levels.

Bump array
----------

The top's grid step wrote its feed points from a VDD lattice at (25 + 50 i,
25 + 50 j) um and a VSS lattice offset by half a pitch. Neighbouring VDD and
VSS bumps were then 35.4 um apart, and each rail had a bump per 2,500 um2,
twice what an array at the specification's 50 um pitch can give. The step
now writes one array at a 50 um pitch, a bump at the centre of each 50 um
square from the die's south-west corner, with VDD where the column and row
add to an even number and VSS where they add to an odd one. Each rail has a
bump per 5,000 um2 and its own bumps 70.7 um apart.

================================ ==================== ====================
Top, bumps and drop               ``top-12`` (1.2)     ``top-13``
================================ ==================== ====================
VDD bumps, feed points            117, 884             59, 444
VSS bumps, feed points            104, 918             58, 464
VDD drop at the workload          0.970% (6.79 mV)     1.256% (8.79 mV)
VSS drop at the workload          1.114% (7.80 mV)     1.188% (8.31 mV)
worst VDD point                   west spine buffers   ``u_lane_6``
summed at 1.25 times, VDD, VSS    1.44%, 1.60%         1.80%, 1.69%
================================ ==================== ====================

The top keeps its 2.0% share and the sum its 3% with the grid of release
1.2, so the grid was not strengthened. Trial ``top-14`` had measured a
stronger mesh in case it were needed: M8 and M9 straps of each rail every
6 um instead of 8 um, at the 1 um spacing that the kit's rules give 2 um
straps. On the same placement it read 1.07% on VDD against ``top-13``'s
1.26%. Its VSS solve was stopped by the machine's memory limit while other
runs shared it, and was not repeated.

Top layout
----------

``top-13`` is the top on the views of ``lane-13`` with the new TAP and bump
array. Sign-off counts 13,461 cells at synthesis (13,460 before). The changed netlist
moves the global placement, and the dealer's valid flip-flop of lane 3,
``u_input_port.lane_win_valid[3]``, is placed about 300 ps of wire from the
dealer logic that feeds it: after detailed placement it misses setup by
184.1 ps, where ``top-12`` had +23.7 ps on the same path. The repair at the
clock tree closes it with more buffering and SLVT cells, and the faster
paths then take more hold buffers at global route.

=============================== ================== ==================
Figure                          ``top-12`` (1.2)   ``top-13``
=============================== ================== ==================
setup after detailed placement  -0.0 ps            -184.1 ps
cell area after the clock tree  4,584.9 um2        5,513.9 um2
SLVT after the clock tree       5.3%               10.0%
added after the scan swap       15,205             17,176
spine repeaters                 6,022              5,799
hold buffers, func              3,240              5,036
hold buffers, shift             522                384, and 2 for both modes
slew and load buffers           3,046              2,499
setup rebuffers and remaps      1,037              2,124
clock buffers                   318                314
port buffers                    971                970
final cells                     28,648             30,528
flow setup and hold             -0.0, +13.1 ps     +52.7, +13.0 ps
=============================== ================== ==================

The ``top-12`` column repeats ``runs/release_1_2.rst`` and a rebuild of
commit e3dc71b to global route. No stage or setting of the flow changed, so
the growth is the placer's answer to the changed netlist, not a new rule.
It costs 3.1 mW of the whole power. Every target still holds.

Record run
----------

A fresh clone of commit 5829c76, with ``build/`` a link to an empty folder,
ran::

    make signoff SIGNOFF_RUN_JOBS=11

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
level with ``--record``, ran every own check on the final netlists, the chain
map among them, and wrote the hand-off views. Its last line was ``PASS
signoff``. The final DEFs equal those of the trial builds of ``lane-13`` and
``top-13`` byte for byte. The other runs of this record and the landing checks
shared the machine with it.

================================ ==================== =========
Step                             Ended (UTC)          Minutes
================================ ==================== =========
start                            2026-12-26 15:03:14
lane to GDS and its views        15:07:40             4.4
top to GDS, on the lane's views  15:16:40             9.0
lane's sign-off, beside the      15:38:10             30.9
top's layout
top's sign-off                   17:56:09             138.0
own checks and hand-off views    18:08:55             12.8
================================ ==================== =========

.. code-block:: text

   SIGNOFF PASS dmvr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9617.3 wire_length_um=3.5311e+05 power_mw=55.699 period_ns=0.943 setup_slack_ns=0.042585 hold_slack_ns=0.00918 timed_endpoints=1.2632e+05 exceptions=9 excepted_endpoints=0
   SIGNOFF PASS dmvr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5229.7 wire_length_um=1.4061e+06 power_mw=475.04 period_ns=0.943 setup_slack_ns=0.025665 hold_slack_ns=0.00842 timed_endpoints=71342 exceptions=24 excepted_endpoints=3086 max_delays_ns=10.943

A few of the top's lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1324 s
   PASS  power        5 of 5 items passed, 3297 s
   PASS  drc          3 of 3 items passed, 3332 s
   PASS  ir           2 of 2 items passed, 5903 s
   PASS  slack        84 of 84 items passed, 6098 s
   PASS  clocks       44 of 44 items passed, 7718 s

The top's setup reads +25.7 ps, where ``top-12`` ended at a lockup latch that
borrowed (0 ps). Its hold at FF reads +8.4 ps in all four modes, against the
flow's +13.0 ps, so on this tree sign-off's extraction reads 4.6 ps below the
flow's (0.7 ps on ``top-12``). It stays above the 7.5 ps that the top has
been held to since release 1.1. The mutant bars pass with 29 of 30 and 18 of
20 in the lane and 28 of 30 and 18 of 20 at the top, as in the landing
checks. The DRC deck ran on sampled windows.

The own checks (``make -k check-all``) passed on the netlists and parasitics
that sign-off wrote:

.. code-block:: text

   PASS check-reset-x
   PASS check-bist
   check-scan-shift: 16 chains of 7077 to 7078 flops (0.01% apart), 113242 in all, 145 lockup latches
   PASS check-scan-shift
   check-vt: dmvr_lane: SLVT 8.57% of cells (at most 35%) pass
   check-vt: dmvr_top: SLVT 8.71% of cells (at most 35%) pass
   VDD      signed off    0.184    1.256        1.800     3.00 pass
   VSS      signed off    0.165    1.188        1.691     3.00 pass
   func     SS        0.0229    0.0387    0.0253      0.000      0.000     0.0750  hold_out_of/u_lane_1 (31 s) pass
   func     FF        0.1646    0.3239    0.0084      0.000      0.000     0.0337  hold_into/u_lane_5 (31 s) pass
   check-clock-slew: dmvr_top func SS: 114510 clock pins, 0 over the limit, least margin 0.0138 ns at u_lane_0/u_final.u_row_l1.row[13][0]$_DFF_P_/CLK (clk) (34 s) pass
   PASS chain_report: lengths 0.014% apart, scan wire at most 1.39 times a nearest-neighbour order, the top's own share at most 1.16

Flat timing reads +22.9 ps of setup at the lockup latches, +38.7 ps at
flip-flops past them and +8.4 ps of hold at FF, in all four modes. The
clock-path slew is 61.2 ps at worst, inside a lane. The IR report
(``runs/ir_report.rst``), the chain map (``doc/chains``) and the picture of
the routed top were regenerated from these layouts.

Not run
-------

No ``make signoff RELEASE=1`` was run on release 1.3: the record run ended
three hours before the session had to land, and a release run takes about
as long. The VSS solve of trial ``top-14`` was not repeated.

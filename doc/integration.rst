Integration notes
=================

Triller-DMVR is delivered as one hard block, ``dmvr_top``, with its eight
lanes placed inside it. You place it beside motion estimation on its west side
and mode decision on its east side, connect one core clock, an APB bus and the
test access port, and feed it one subblock every 32 cycles. The interface
chapter (``doc/interface.rst``) is the contract for every port and register,
and the specification (``doc/plan.rst``) describes the structure behind it.

The current layouts are those of runs ``lane-13`` and ``top-13``, from release
1.3. One clean ``make signoff`` with ``--record`` of commit 5829c76 (run
``record-1.3``) rebuilt both levels to these layouts, gave SIGNOFF PASS at
both and passed every own check, the chain map included
(``runs/release_1_3.rst``). No run under the release bars has been made of
release 1.3. Release 1.2 (commit e3dc71b, layouts ``lane-13`` and ``top-12``)
passed under them (``runs/release_1_2.rst``). Release 1.0 (layouts ``lane-7``
and ``top-7``) and release 1.1 (commit 6fcbb11, layouts ``lane-10`` and
``top-9``) each gave SIGNOFF PASS at both levels under the release bars
(``runs/release.rst``, ``runs/release_1_1.rst``). The project's own flat
timing across the lane boundary passes on each of these layouts (section
Timing views and flat timing).

Instantiating the top
---------------------

``dmvr_top`` has no parameters. The sizing parameter
``SAD_OFFSETS_PER_CYCLE`` is set in ``rtl/dmvr_pkg.sv`` (2), and the lanes
take it from there with no override, as the hardened lane is built. To
simulate another size you edit a copy of the package, as ``tests/param``
does, and the layout then no longer matches.

Connect the ports as the interface chapter lists them (section Top ports). In
mission mode tie ``scan_en`` and ``test_mode`` low and leave ``scan_in`` at
any value. Every ``scan_out`` is then held at 0.

=============================== ===========================================================
Connection                      What the block expects
=============================== ===========================================================
``win_*``, ``org_*``            driven from registers of motion estimation, valid for
                                380 ps of input delay at 0.943 ns
``res_*``                       captured by registers of mode decision, 420 ps of output
                                delay
APB                             APB3 at 100 MHz, 5 ns each way
TAP                             IEEE 1149.1 at up to 50 MHz, TMS and TDI changed on the
                                falling edge of ``tck``
``scan_in``, ``scan_out``       16 chains, shifted at 100 MHz with ``scan_en`` high
=============================== ===========================================================

The driver and load that the ports are timed with, and the budgets of the
test ports, are given in the constraints chapter (``doc/constraints.rst``).
Results appear at a fixed latency after the first window beat (see the
specification, section Latency), so mode decision can schedule on it. The block
has no back-pressure in either direction.

Clocks
------

The chip supplies all three clocks. Each is created on the port of its name,
and the block generates and divides none.

========= ============= ========== ==================================================
Clock     Pin           Period     Use and relation
========= ============= ========== ==================================================
``clk``   west, M4      0.943 ns   the lanes and nearly all of the top
``pclk``  south, M5     10 ns      the register file, asynchronous to ``clk``
``tck``   south, M5     20 ns      the TAP, asynchronous to ``clk`` and ``pclk``
========= ============= ========== ==================================================

Every crossing between the three is synchronized inside the block, so you
need no phase relation between them in mission mode. In scan shift the
tester must pulse ``clk`` and ``pclk`` in phase at 10 ns, because chains pass
between their flip-flops.

``clk`` enters on the west edge among the input pins, between ``win_valid``
and ``org_valid``, and the block's own tree serves the top's registers and
the eight lanes' clock pins. Sign-off measured these insertion delays from
the block's pins, as the mean arrival at the registers, on ``top-7`` in a run
of its timing checks and on ``lane-7`` in its whole run.

========= ============= ============= ============= ====================================
Clock     SS            TT            FF            Run
========= ============= ============= ============= ====================================
``clk``   603 ps        449 ps        361 ps        ``top-7``, top's registers
``pclk``  120 ps        86 ps         68 ps         ``top-7``
``tck``   112 ps        81 ps         64 ps         ``top-7``
``clk``   241 ps        174 ps        137 ps        ``lane-7``, from the lane's clock pin
========= ============= ============= ============= ====================================

The skew between the top's port registers of ``clk`` is 41.3 ps and the
slew at its registers 46.1 ps at most at TT (``top-7``). Since release 1.1
the top's tree aims at 50 ps of slew. On ``top-9`` (release 1.1) it reached
the top's registers at a mean of 613.5 ps at SS in the flow's own timing
(258.5 ps in ``lane-10`` from the lane's pin). The insertion delays in the
table are those of release 1.0's layouts. Every mode limits the slew on the
clock paths to 75 ps. On ``top-13`` the worst clock pin, lanes
included, is at 61.2 ps at SS, inside a lane (62.8 ps on ``top-7``). The
block's timing views hold the insertion delay inside every arc, so the
chip's clock tree only has to meet the block's ``clk`` pin.

The lane's timing views are written from the routed lane with its extracted
wires, one corner per session, and without a driving cell on the inputs. The
lane's insertion delay is therefore inside every arc, and the views assume
the clock at the lane's ``clk`` pin with no latency of its own. Their arcs
are tables over the slew at that pin, so the view takes the slew that the
top's tree delivers. The top's own views are written the same way by
``make handoff``.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` reset the core, the APB side and the TAP
alone, each at any time. Hold each low for at least its minimum length.

============= ======== ============ ====================================================
Reset         Clock    Minimum low  First transfer after the release
============= ======== ============ ====================================================
``rst_n``     ``clk``  16 cycles    beat sampled by rising edge 6 (4 in test mode)
``presetn``   ``pclk`` 8 cycles     setup phase sampled by rising edge 3 (1 in test
                                    mode)
``trst_n``    ``tck``  1 cycle      TMS sampled by rising edge 1
============= ======== ============ ====================================================

The interface chapter (section Resets) gives what each reset clears and how
the edges are counted. Note that ``rst_n`` and ``presetn`` are synchronized
on assertion as well as on release, so ``clk`` and ``pclk`` must run while
they are low. In ``test_mode`` both synchronizers are bypassed and the tester
drives the resets directly. With ``test_mode`` low the raw resets reach no
flip-flop but the first stage of their own synchronizer. ``trst_n`` acts on
the TAP directly and needs no clock.

Pins
----

The top is 430.272 x 652.320 um and the lane 161.892 x 138.240 um. Signal
pins stand on one edge each, placed in the order below on every third
(west), fourth (east) or eighth (south) track of their layer and centred on
the horizontal spine or on the south edge. The figures come from the
layouts of ``lane-13`` and ``top-13``.

======== ====== ====== ===== ================== ==================================================
Level    Edge   Layer  Pins  Span (um)          Order
======== ====== ====== ===== ================== ==================================================
top      west   M4     675   y 289.0 to 386.0   north to south: ``win_data[511:256]``,
                                                ``win_valid``, ``clk``, ``org_valid``,
                                                ``win_data[255:0]``, ``org_data[159:0]``
top      east   M4     210   y 317.4 to 357.6   north to south: ``res_valid``, ``res_last``,
                                                ``res_data[159:0]``, ``res_info[47:0]``
top      south  M5     123   x 191.7 to 238.6   west to east: ``rst_n``, ``pclk``, ``presetn``,
                                                APB, ``tck``, ``trst_n``, ``tms``, ``tdi``,
                                                ``tdo``, ``scan_en``, ``test_mode``,
                                                ``scan_in[15:0]``, ``scan_out[15:0]``
lane     west   M4     705   y 18.4 to 119.8    L0 rows beside the north macros, control,
                                                ``clk`` and scan in the middle, original and
                                                L1 rows beside the south macros
lane     east   M4     238   y 6.5 to 131.7     results, ``bist_fail``, ``scan_out``, in bus
                                                order
======== ====== ====== ===== ================== ==================================================

The top routes its signals up to M7 and the lane up to M6. M8 and M9 carry
only the top's power mesh. The pin scripts are ``flow/dmvr_top/pins.tcl``
and ``flow/dmvr_lane/pins.tcl``.

Power
-----

The block has one supply, VDD, with VSS. Its supply pins are the M9 straps
of its mesh, 2 um wide, 53 of VDD and 54 of VSS, one of each rail every 8
um. The bumps stand in one array at a 50 um pitch, at (25 + 50 i, 25 + 50 j)
um in the block's coordinates, 9 columns by 13 rows, with VDD where i + j is
even and VSS where it is odd. Each rail has a bump per 5,000 um2 (59 of VDD
and 58 of VSS), and its own bumps are 70.7 um apart. The column at x = 425 um
overhangs the east edge by 2.7 um. The grid step writes the points at which
each bump's 16 um pad meets the M9 straps of its rail
(``flow/dmvr_top/power_sources.toml``), and sign-off feeds the grid there.
Your bump map must place the bumps on these sites, or the IR figures below no
longer hold.

IR drop
-------

The specification's limit of 3% static drop per rail, at 1.25 times the
power of all lanes at full rate, is shared between the levels because their
drops add. Sign-off holds the lane to 0.4% and the top to 2.0% at the
workload's power, and ``make check-ir-sum`` holds their sum at 1.25 times
the power to 3%. The IR report (``runs/ir_report.rst``, written by ``make
ir-report``) gives the figures of each level and rail, the bumps, the grid on
each layer, the worst instances and a drop map of each level and rail.

======= ========================== ================= ================= ==================
Rail    Runs                       Lane              Top               Sum at 1.25 times
======= ========================== ================= ================= ==================
VDD     ``lane-7``, ``top-7``      0.22% (1.53 mV)   1.30% (9.11 mV)   1.90%
VSS     ``lane-7``, ``top-7``      0.19% (1.34 mV)   1.41% (9.89 mV)   2.00%
VDD     ``lane-10``, ``top-9``     0.22% (1.56 mV)   1.29% (9.01 mV)   1.89%
VSS     ``lane-10``, ``top-9``     0.20% (1.42 mV)   1.40% (9.79 mV)   2.00%
VDD     ``lane-13``, ``top-12``    0.184% (1.29 mV)  0.970% (6.79 mV)  1.44%
VSS     ``lane-13``, ``top-12``    0.165% (1.16 mV)  1.114% (7.80 mV)  1.60%
VDD     ``lane-13``, ``top-13``    0.184% (1.29 mV)  1.256% (8.79 mV)  1.80%
VSS     ``lane-13``, ``top-13``    0.165% (1.16 mV)  1.188% (8.31 mV)  1.69%
======= ========================== ================= ================= ==================

The rows are those of releases 1.0, 1.1, 1.2 and 1.3, from the release runs of
commit e6c9b4f (``runs/release.rst``), the runs of release 1.1
(``runs/release_1_1.rst``) and the record runs ``record-1.2`` and
``record-1.3``. Releases 1.0 to 1.2 fed each rail from a lattice of its own at
a 50 um pitch, twice the bumps of the array above, and release 1.3 feeds them
from that array. The IR report gives the current layouts, ``lane-13`` and
``top-13``. On them, with the register files at their stated power alone (2.5
mW per active 128x64 and 1.0 mW per active 32x46 macro), the sums are 1.40%
and 1.32%. The worst points of ``top-13`` are the lanes, ``u_lane_6`` on VDD
and ``u_lane_3`` on VSS, and the worst cells of the top's own are spine
buffers at 7.39 mV on VDD.
Every power and IR figure is an estimate (section What is estimated, waived or
open).

Test
----

Scan uses 16 top-level chains of 7,077 or 7,078 flip-flops, each from
``scan_in[n]`` to ``scan_out[n]`` on the south edge. To shift, set
``test_mode`` and ``scan_en`` high and pulse ``clk`` and ``pclk`` in phase at
10 ns. A chain passes a share of the top's flip-flops and then one segment of
every lane, in the order 4, 5, 6, 7, 3, 2, 1, 0, with a low-phase lockup
latch at every partition crossing and wherever it passes from ``pclk`` to
``clk`` (145 latches, 10 on chain 0 and 9 on the others). Chains 0 to 9
hold 7,078 flip-flops and chains 10 to 15 hold 7,077. Every flip-flop passes scan data
on inverted, so chains 10 to 15 return their data inverted and chains 0 to 9
return it as shifted in. The TAP and the first stage of every synchronizer
are not on the chains. The chain maps (``doc/chains/dmvr_top.txt`` and
``doc/chains/dmvr_lane.txt``) are generated by ``make chain-map`` from the
final netlists and placements of runs ``top-13`` and ``lane-13``. They give
each chain's runs of flip-flops with their clocks, its lane segments, its
lockup latches and crossings, and its length and scan wire. ``make
check-all`` runs the same report and fails unless every chain keeps to
placement order. On these layouts the chains are 0.014% apart in length,
the lane's segments read 1.01 to 1.39 times a nearest-neighbour order, the
top's shares 0.75 to 1.16 and the whole chains at most 1.34. The
specification (section Scan) describes how the chains are built.

The memory BIST is started and read through the TAP, whose instruction
register is 4 bits long.

=============== ====== ========= ==============================================================
Instruction     Code   DR bits   Use
=============== ====== ========= ==============================================================
IDCODE          0001   32        0x1D3A0001, loaded by ``trst_n``
BIST_START      0010   1         update a 1 to request a run
BIST_RESULT     0011   98        bit 0 done, bit 1 busy, bits 97:2 the 96 fail flags
BYPASS          1111   1         every other code selects it too
=============== ====== ========= ==============================================================

Load BIST_START and update a 1, then poll BIST_RESULT until its done bit is
set. A run closes the input port for the time that the interface chapter
(section BIST) gives, so beats sent meanwhile are refused and counted in
``REFUSED``. Fail
flag 12 l + m (bit 12 l + m + 2 of BIST_RESULT) is macro m of lane l, where
macros 0 to 7 are the 128x64 window macros and 8 to 11 the 32x46 original
macros. The same flags can be read from ``BIST_FAIL0`` to ``BIST_FAIL2`` over
APB, and ``STATUS`` shows busy, done and pass.

Both procedures pass in simulation, without timing, on the final netlists of
``lane-13`` and ``top-13`` in the record run ``record-1.3``, as they did on
the layouts of releases 1.0 to 1.2. Every chain shifts a flush and a
walking one with no wrong bit at ``scan_out`` or at any of the 145 lockup
latches, and one capture edge gives the predicted value at 12,973
flip-flops (12,498 on ``lane-7`` and ``top-7``). A BIST run through the TAP
sets no fail flag on the clean netlist. With 12 stuck bits planted at 0 and
12 at 1, which cover every lane and all 12 macro positions, it sets exactly
their flags, and a run started in mid-traffic refuses and counts every burst
sent while it lasts.

Timing views and flat timing
----------------------------

Sign-off times the top with each lane from the lane's timing views, in every
mode at SS, TT and FF, with extracted parasitics, the setup uncertainty of
28 ps and hold uncertainty of 8 ps and a 5% derate each way. The project's
own flat timing check (``make check-flat-timing``) times the top with its
lanes flattened, from the final netlists of both levels with their
parasitics, in every mode at SS and FF, with the same uncertainty and 5% OCV
as sign-off and the register files derated by 10% each way.

The flat check missed on ``lane-6`` and ``top-6`` at the lane boundary,
because the lane's views had been written before the timer was given the
extracted wires, and their arcs left out the wires of the lane's clock tree
and paths. The flow now reads the parasitics back before it writes a view
(``flow/views.tcl``), and the top was routed again on such views as
``top-7``. On ``lane-7`` and ``top-7`` the views and the flat netlists agree
within 2 ps at the lane boundary, and the flat check passes in all four
modes, with 0 ps of setup at SS at a lockup latch that borrows time, +42.2 ps
past the latches, +184.0 ps at the register files' input pins (runs
``closure-1`` and ``closure-2``), and +7.7 ps of hold at FF. At every lane's
edge the setup slack is at least +74.3 ps and the hold slack at least
+45.6 ps. On ``lane-10`` and ``top-9`` (release 1.1) it passes with
+27.2 ps of setup at SS at a lockup latch, +42.6 ps past the latches,
+183.0 ps at the register files' pins and +7.5 ps of hold at FF, and at
least +107.3 ps of setup and +26.8 ps of hold at the lanes' edges
(``runs/release_1_1.rst``). On ``lane-13`` and ``top-13`` (release
1.3) it passes with +22.9 ps of setup at SS at a lockup latch, +38.7 ps at
flip-flops past the latches, +202.2 ps at the register files' pins and
+8.4 ps of hold at FF, in the top's result merge. At the lanes' edges the
slack is at least +159.7 ps of setup and +33.7 ps of hold.

Every lane input has a minimum input delay of 25 ps from the lane's mean
clock arrival, so the level above must deliver at least that much at FF at
each lane pin. The launching register's clock-to-output and wire provide it,
less any skew that the top's tree adds to what the lane's own check charges.
Release 1.0's top delivered at least 33.7 ps. On ``top-13`` and ``lane-13``
the flat check reads at least +33.7 ps of hold at the lane edges. The
lane's timing views leave this budget out and carry the lane's real hold
requirement at each input, so a top that meets hold against the views meets
it (Timing constraints, section Lane port budgets).

Hand-off files
--------------

``make handoff`` writes the views of each level from its routed layout into
``build/handoff/LEVEL/``, where LEVEL is ``dmvr_top`` or ``dmvr_lane``. It
ran on the routed layouts of ``top-7`` and ``lane-7`` in 85 s, on those of
``top-9`` and ``lane-10`` in the clean run of commit 0a097c9, on those of
``top-12`` and ``lane-13`` in the record run of commit 0886fa2, and on those
of ``top-13`` and ``lane-13`` in the record run of commit 5829c76. You need the
top's files, and the lane's only to time or check a lane by itself.

======================================= ===============================================================
File                                    Use
======================================= ===============================================================
``gds/LEVEL.gds``                       layout, merged with the cells' layouts (the top's holds the
                                        lanes)
``lef/LEVEL.lef``                       abstract for placement and routing, with the signal pins and
                                        the supply pins, which hold the M9 straps at the top (the M6
                                        straps in the lane) and the grid below them
``lib/LEVEL_SS.lib``                    timing view at the slow corner, for setup
``lib/LEVEL_TT.lib``                    timing view at the typical corner, for power
``lib/LEVEL_FF.lib``                    timing view at the fast corner, for hold
``netlist/LEVEL.v``                     final netlist without fill, tap and decap cells, for
                                        simulation and timing
``netlist/LEVEL_physical.v``            final netlist with every cell and the supplies, for layout
                                        comparison
``spef/LEVEL_CORNER.spef``              extracted parasitics of SS, TT and FF, for flat timing
``sdc/LEVEL_MODE.sdc``                  constraints of each mode (``func``, ``shift``, ``capture``,
                                        ``bist``), resolved on the routed wires and timed again from
                                        the written file, which must give the same slack
``sdc/source/``                         every SDC file of the level as it stands in ``constraints/``,
                                        the clock, port and crossing files included
``manifest.json``                       every file with its stage, commit and digest
======================================= ===============================================================

The chain maps are not written there, and stand in ``doc/chains/``. The
Liberty views and every power figure rest on the register files'
typical-only models, so they are estimates. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics.

What is estimated, waived or open
---------------------------------

Some figures rest on models that are not exact, and you should treat them as
estimates.

* The register-file macros have a typical timing view only. Sign-off derates
  their cell delays by 10% at every corner, so their paths are estimates.
* The power of the macros is taken as the specification's stated figure for
  each active macro, added to what their typical-only Liberty gives, so every
  power, current and IR figure is an estimate and errs high. Sign-off
  measures power on the workload at TT. In release 1.3 the lane takes
  55.70 mW (run ``lane-13``) and the top 475.04 mW with its eight lanes
  (run ``top-13``). Release 1.2 took 55.70 mW and 471.95 mW (run
  ``top-12``). Release 1.0 took 56.2 mW a lane and 478.4 mW in all
  (runs ``lane-7`` and ``top-7``), and release 1.1 55.6 mW and 471.1 mW
  (runs ``lane-10`` and ``top-9``).
* The drops are static. Dynamic drop and the package are not analysed.
* The latency and throughput figures come from RTL simulation. Gate-level
  simulation of the twelve bench runs is one of the checks of each whole
  run, and passed in the release runs on ``lane-7`` and ``top-7`` and in
  the record runs on ``lane-13`` with ``top-12`` and ``top-13``.

Sign-off accepts these items on their written reasons, in
``signoff/dmvr_lane.toml`` and ``signoff/dmvr_top.toml``.

========================================= ============================================================
Item                                      Reason
========================================= ============================================================
scan lockup latches (both levels)         the stitching adds low-phase latches at every segment end
                                          and at every partition and clock-domain crossing
scan ports and flip-flops added after     scan flip-flops replace plain ones after the floorplan and
the RTL, held with ``scan_en`` at 0       the chains are stitched after global placement, so the
                                          netlist is compared with the RTL in mission mode
the lanes' ``scan_in`` held at 0 at the   the lane reads them only while ``scan_en`` is 1, as its own
top                                       proof shows with those inputs free
``win_data[510:485]`` unread in the lane  reserved bits of the first window beat, ignored by the
                                          interface
``pwdata[31:1]`` unread at the top        ``CONTROL`` holds bit 0 alone and every other bit of a write
                                          is ignored
retimed registers of ``u_final`` and      synthesis shares and re-encodes them, so 2,643 of the lane's
``u_search``                              43,170 compare points rest on 20,000 random cycles rather
                                          than a proof
``rst_n``, ``presetn`` in ``shift`` and   ``test_mode`` bypasses both synchronizers, and the tester
``capture``                               changes them only while the clocks are stopped
``trst_n``                                resets the TAP directly, released on a falling ``tck`` edge
========================================= ============================================================

These points are open.

* Sign-off's DRC deck runs on a sample of windows, 48 of the lane's 238 and
  581 of the top's 2,904, so the rest of the layout has not been checked
  for DRC.
* Seven mutants survive every bench, three in the lane and four at the top.
  The specification (section Verification) lists them with the reasons,
  which are read from the RTL and not proved.

Limits
------

The block reproduces the decoder's refinement and luma bi-prediction for 16x16
subblocks only, applies no bi-directional optical flow, and expects windows
that already carry the reference picture's edge padding. The specification
(section Limits compared with the decoder) gives the cases in which its
prediction differs from a decoder's.

Integration notes
=================

Triller-DMVR is delivered as one hard block, ``dmvr_top``, with its eight
lanes placed inside it. You place it beside motion estimation on its west side
and mode decision on its east side, connect one core clock, an APB bus and the
test access port, and feed it one subblock every 32 cycles. The interface
chapter (``doc/interface.rst``) is the contract for every port and register,
and the specification (``doc/plan.rst``) describes the structure behind it.

Instantiating the top
---------------------

``dmvr_top`` has no parameters. The sizing parameter
``SAD_OFFSETS_PER_CYCLE`` is set in ``rtl/dmvr_pkg.sv`` (2), and the lanes
take it from there with no override, as the hardened lane is built. To
simulate another size you edit a copy of the package, as ``tests/param``
does, and the layout then no longer matches.

Connect the ports as the interface chapter lists them (section Top ports). In
mission mode tie ``scan_en`` and ``test_mode`` low and leave ``scan_in`` at
any value. Every ``scan_out`` is then held at 0. The streaming inputs enter on the west edge and the results leave
on the east edge, both centred on the horizontal spine, and the APB, TAP,
reset and scan pins are on the south edge.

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

``clk`` runs at 1.06 GHz (0.943 ns) and clocks the lanes and nearly all of the
top. ``pclk`` runs at 100 MHz for the register file and ``tck`` at up to
50 MHz for the TAP. Both are asynchronous to ``clk`` and to each other, and
every crossing inside the block is synchronized, so you need no phase relation
between them. In scan shift the tester must pulse ``clk`` and ``pclk`` in
phase at 10 ns, because chains may pass between their flip-flops.

The clock enters on the west edge and its root is placed at the centre of the
block. The block's timing views are to include the insertion delay of ``clk``
to its port registers, so the chip's clock tree only has to meet the block's
``clk`` pin.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` reset the core, the APB side and the TAP
alone, each at any time. The interface chapter (section Resets) gives what each
one clears, its minimum length and the first transfer that the block accepts
after it. Note that ``rst_n`` and ``presetn`` are synchronized on assertion as
well as on release, so ``clk`` and ``pclk`` must run while they are low. In
``test_mode`` both synchronizers are bypassed and the tester drives the resets
directly. With ``test_mode`` low the raw resets reach no flip-flop but the
first stage of their own synchronizer.

Test
----

The memory BIST is started and read through the TAP. Load BIST_START and
update a 1, then poll BIST_RESULT until its done bit is set. A run closes the
input port while it lasts, so beats sent meanwhile are refused and counted in
``REFUSED``. The specification gives the length of a run (section Register
file, TAP and BIST controller). The 96 fail flags give the failing macro by
number (interface chapter, sections TAP and BIST).

Scan uses 16 top-level chains of 7,077 or 7,078 flip-flops, each from
``scan_in[n]`` to ``scan_out[n]`` on the south edge. To shift, set
``test_mode`` and ``scan_en`` high and pulse ``clk`` and ``pclk`` in phase at
10 ns. A chain passes a share of the top's flip-flops and then one segment of
every lane, with a lockup latch at every partition crossing and wherever it
passes from ``pclk`` to ``clk``. The TAP and the first stage of every
synchronizer are not on the chains. The chain maps (``doc/chains/dmvr_top.txt``
of run ``top-6`` and ``doc/chains/dmvr_lane.txt`` of run ``lane-6``) give the
cells of each chain in shift order, and the specification (section Scan)
describes how they are built.

Both procedures pass in simulation on the final netlists of ``lane-6`` and
``top-6``. A shift through all 16 chains returns each of its 64 test bits
unchanged on every chain. A BIST run through the TAP sets no fail flag on the
clean netlist, and sets flag 75 alone when a stuck bit is planted in macro 3
of lane 6.

Views delivered
---------------

The build (``make``) is to write these hand-off views of both levels from the
routed layout.

=================== ======================================================================
View                Content
=================== ======================================================================
GDS                 merged layout of the top, lanes included
LEF                 abstract of the top, with its signal pins and its supply pins on M9
Liberty             timing views at the slow, typical and fast corners
netlist             final Verilog netlists of the top and the lane
SPEF                extracted parasitics of both levels
SDC                 the constraints of the four modes (``constraints/``)
chain map           the cells of each scan chain in shift order
=================== ======================================================================

The flow writes these views from the routed layouts of runs ``lane-6`` and
``top-6`` (``runs/``). The whole sign-off runs on ``lane-6`` and ``top-6``
both give SIGNOFF PASS, with slack in every mode and corner, crossings, IR
drop, DRC and LVS among their checks. The project's own checks pass on these
layouts too, except flat timing across the lane boundary, which misses setup
by 30.7 ps and hold by 10.7 ps (constraints chapter, section What was run).
The block is therefore not yet signed off, and that miss is listed in
``signoff/pending``. The top's timing views have not been written.

Sign-off's DRC deck runs on a sample of windows, 45 of the lane's 224 and 568
of the top's 2,838, so the rest of the layout has not been checked for DRC.
At the top, sign-off times each lane from its timing views. Paths across the
lane boundary are timed flat only by the project's own check (constraints
chapter, section What was run).

What is estimated
-----------------

Some figures rest on models that are not exact, and you should treat them as
estimates.

* The register-file macros have a typical timing view only. Sign-off derates
  their cell delays by 10% at every corner, so their paths are estimates.
* The power of the macros is taken as the specification's stated figure for
  each active macro, added to what their typical-only Liberty gives, so every
  power and IR figure is an estimate and errs high.
* Sign-off measures power on the workload at TT. The lane takes 56.4 mW
  (run ``lane-6``), and the top 480.4 mW with its eight lanes (run ``top-6``),
  of which 451.4 mW are the lanes'.
* The lane's outline (158.382 x 138.240 um) is derived from its synthesis and
  placement, and the top's (423.360 x 652.320 um) from the lane's
  (specification, section Floorplan). The routed lane of run ``lane-6``
  stands at 58.2% utilization against 54% (55.1% after detailed placement).
  That stays open, so both outlines may still move.
* The latency and throughput figures come from RTL simulation. Gate-level
  simulation of the twelve bench runs passes on the lane's final netlist in
  run ``lane-6`` and on the top's in run ``top-6``.

Limits
------

The block reproduces the decoder's refinement and luma bi-prediction for 16x16
subblocks only, applies no bi-directional optical flow, and expects windows
that already carry the reference picture's edge padding. The specification
(section Limits compared with the decoder) gives the cases in which its
prediction differs from a decoder's.

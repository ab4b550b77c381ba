Triller-DMVR specification
==========================

Triller-DMVR repeats the decoder-side motion vector refinement of VVC for one
pipeline of a B-frame encoder, so that mode decision scores the prediction that
a decoder will rebuild. Each 16x16 luma subblock at 10 bits arrives as two
23x23 reference windows and the original block. It is refined to 1/16 pel
within two samples of its initial vectors and leaves as 16 rows of
bi-prediction, followed by a word with the refined offset and the SATD against
the original. The design takes one subblock every 32 cycles of a 0.943 ns
clock in ASAP7, and every subblock takes the same number of cycles from input
to output.

The design has two levels. The lane (``dmvr_lane``) refines one subblock at a
time and is hardened once and placed eight times as ``u_lane_0`` to
``u_lane_7``. The top (``dmvr_top``) deals the subblocks to the lanes in turn,
merges their results, and holds the APB register file, the IEEE 1149.1 TAP and
the memory BIST controller.

What is seen at the ports and registers is fixed in the interface chapter
(``doc/interface.rst``), and every arithmetic step in the arithmetic chapter
(``doc/arithmetic.rst``). The timing constraints are derived in
``doc/constraints.rst`` and the faults found in the plan, with their fixes, are
listed in ``doc/design_review.rst`` (rows R1 to R14). This chapter describes
the structure that meets them.

Normal operation
----------------

A subblock passes these steps, all on a fixed schedule.

1. Motion estimation sends the 23 window rows on ``win_data`` and the 16
   original rows on ``org_data``, starting in the same cycle.
2. The input port registers both buses at the west edge, checks the protocol
   and deals the subblock to lane n mod 8 by raising only that lane's valids.
3. A branch register of the input spine copies each beat towards its pair of
   lanes. The lane's cycle 0 is the cycle in which the first window beat is at
   the lane's port, two cycles after it was at the top's port.
4. The lane writes the window rows into a free window slot and the original
   rows into a free original slot.
5. The search engine scores the 25 mirrored integer offsets on the even rows,
   picks the best, fits the fractional offset and presents the refined offset
   from a fixed cycle.
6. The final engine reads the window rows again, filters both lists at the
   refined vectors with the 8-tap filter, averages them, scores the SATD
   against the original rows and keeps the finished rows.
7. The output stage sends the 16 rows and the info word on 17 consecutive
   cycles. The result spine merges the lanes with an OR and registers the beats
   out on the east edge.

Because a lane's work and its result beats sit at fixed cycles after its
cycle 0, and first beats are at least 32 cycles apart, the results of two
lanes never meet in the result spine.

Special cases
~~~~~~~~~~~~~

A burst that breaks the input protocol is dropped, counted, and gives no
result, as the interface chapter (section Input protocol) specifies. The lane
also drops a burst whose valids fall early. A dropped burst still writes its
rows into the free slot, which no other subblock uses, and it advances neither
the slots nor the schedule.

When the biased centre SAD is below 256 the search ends early. The SAD
datapath's clock is then gated off, the schedule keeps its length and the
refined offset is (0, 0).

At one SAD offset per cycle, a subblock that arrives on an odd cycle of the
lane's read phase runs its whole schedule one cycle late and skips one output
register, so its latency is the same (see Sharing the macro ports and engines).

A BIST run closes the input port, drains the lanes, tests the macros and
resets the lanes (see Register file, TAP and BIST controller). A core reset clears the lanes, the
input port and the result spine together (interface chapter, section Resets).

Levels, clocks and modes
------------------------

=========== ============== ========= ====================================================
Level       Module         Copies    Macros
=========== ============== ========= ====================================================
lane        ``dmvr_lane``  8         8 ``fakeregfile_128x64``, 4 ``fakeregfile_32x46``
top         ``dmvr_top``   1         8 ``dmvr_lane``
=========== ============== ========= ====================================================

Each level has its own sign-off configuration, ``signoff/dmvr_lane.toml`` and
``signoff/dmvr_top.toml``, with the locked limits beside it.

=========== ========== ================================= ==============================================
Clock       Port       Frequency                         Relation
=========== ========== ================================= ==============================================
``clk``     ``clk``    1.06 GHz, 100 MHz in scan shift   core clock, lanes and top
``pclk``    ``pclk``   100 MHz                           APB, asynchronous to ``clk`` except in shift
``tck``     ``tck``    50 MHz                            TAP, asynchronous to ``clk`` and ``pclk``
=========== ========== ================================= ==============================================

Both levels are closed in four modes. Each mode holds some controls constant by
case analysis, and the constraints chapter gives the periods, uncertainties
and exceptions of each.

=========== ============================================== ===========================================================
Mode        Held by case analysis                          Purpose
=========== ============================================== ===========================================================
``func``    ``scan_en`` 0, ``test_mode`` 0                 mission mode, with the BIST select live and timed (R4)
``shift``   ``test_mode`` 1                                scan shift, ``scan_en`` live, ``clk`` and ``pclk`` pulsed
                                                           in phase by the tester
``capture`` ``test_mode`` 1, ``scan_en`` 0                 at-speed capture, clocks at their functional periods
``bist``    ``scan_en`` 0, ``test_mode`` 0, BIST select 1  march test, the macro inputs timed from the BIST path only
=========== ============================================== ===========================================================

``scan_en`` drives the test enable of every clock gate, so every gated clock
runs while you shift. ``test_mode`` bypasses the two reset synchronizers and
switches the RAM wrappers' read data to the scan-controlled bypass (see Scan).
The BIST select is held at the lane's ``bist_en`` port and at its registered
copy ``u_bist.select``, and at the top on the four ``pair_bist_en`` registers
of ``u_bist_ctrl``.

Lane
----

Units
~~~~~

================== ====================== ============================================================
Unit               Instance               Function
================== ====================== ============================================================
input capture      ``u_input``            west-edge registers of the window row (460 bits) and the
                                          original row (160 bits), each clocked only on this lane's
                                          beats
lane control       ``u_control``          burst check, slot choice, subblock records (phases, filter
                                          index, tag), aligned-cycle timers, start pulses, read phase
window buffer      ``g_window[0..7]``     RAM wrappers with BIST multiplexers, port clock gates and
                                          the test-mode bypass
original buffer    ``g_original[0..3]``   the same for the 32x46 macros
lane BIST          ``u_bist``             registered command bus, read-data compare, 12 sticky fail
                                          flags
search engine      ``u_search``           bilinear search filter, SAD lanes, running minimum on (sum,
                                          rank), early termination, error surface with two 3-step
                                          dividers, refined offset held from a fixed cycle
final engine       ``u_final``            row shifter, 8-tap horizontal filters, line buffer of seven
                                          filtered rows, vertical filters, average, SATD, row store,
                                          result beats
lane output        ``u_output``           alignment stage at one offset per cycle, east-edge result
                                          registers
================== ====================== ============================================================

The search engine reads two window rows for each pair of a block row y and a
vertical offset dy, filters them horizontally and then vertically at the
initial phases, and scores ``SAD_OFFSETS_PER_CYCLE`` (P below) horizontal
offsets per cycle on 16 samples. A pair takes 6 cycles at P = 1 and ceil(5/P)
cycles otherwise, so the 40 pairs take 240, 120 and 80 cycles at P = 1, 2 and
3. The six-cycle pair at P = 1 keeps both reads of a pair on even cycles
(R14). Each offset's sum is accumulated over the 8 even rows of its pass.
When a pass is complete its five sums are ranked one a cycle against the best
so far, on the (sum, rank) pair that gives the decoder's choice whatever the
order of completion (R10). The error surface then reads the best offset's four
neighbours and runs its two dividers. Where one bilinear filter serves both
passes of a pair, its pass select is held in one register for each operand,
and its phases in one for each list at every tap, so that no select drives more than ten loads (commit
5831fef).

The final engine reads one window row of each list every 4 cycles. The row
shifter moves the row by the integer part of the refined vector, clamping at
the window edges, and the horizontal filter produces 4 outputs of each list a
cycle. It forms its products in pairs in one stage and adds the pairs over
two more, the lower bits first and the upper bits with their carry in the
next. The line buffer keeps the last seven filtered rows as a shift chain of
25 groups of 120 bits (3,000 flip-flops), so the vertical filter finds every
buffered tap of a column at a fixed stage. It reads taps 0 to 6 three stages
before the newest row arrives and sums them over three stages, and tap 7,
which is the newest row, enters only in the last stage, where it is
subtracted when its coefficient is -1. The three stages at the end of the
chain that a filter reading without this head start would need are therefore
not built. The extra stages leave the schedule as it was (commit b1f2954).
Averaged rows go to the SATD unit and to the row store. The 17 result
beats must be consecutive with the info word last, and the SATD is complete
only after the last row, so the store holds finished rows until their beats.
It has 13 entries, each freed when its row has been sent.

``SAD_OFFSETS_PER_CYCLE`` is set in ``rtl/dmvr_pkg.sv`` and is 2 as built.
The lane's parameter takes its default from the package, and the top
instantiates the lanes with no override, because the hardened lane is built
from the package alone. You change the size by editing the package and
rebuilding the lane. Any value from 1 to 3 leaves every result and the
throughput unchanged, and only the latency and the size move (see Latency and
the budget).

Memories and slots
~~~~~~~~~~~~~~~~~~

Both buffers use the kit's two-port register files, each with one read and
one write port. The write port belongs to the input capture and the read port
to the engines, so a new subblock can be written while an older one is read.
The interface chapter (section Lane memories) gives the word layout and the
address map.

=========== ====================== ===== ======================= ========================== =========================
Buffer      Macros                 Slots Written (cycles)        Last read (cycle, P = 1)   Slot next written
=========== ====================== ===== ======================= ========================== =========================
window      8 x 128x64             4     1 to 23                 381                        4 accepted bursts later
original    4 x 32x46              2     1 to 16                 386                        2 accepted bursts later
=========== ====================== ===== ======================= ========================== =========================

A slot is written again at least 512 cycles after it was last written, and it
was last read before cycle 390 of its own schedule, so no slot is overwritten
while it is read. A subblock's records and its aligned-cycle timer live from
its first beat to its final start and alternate between two copies for the
same reason.

Every macro port has its own clock gate, opened by that port's enable (or by
``scan_en``), so an idle port draws no clock power (R7). Every macro input is
driven by a register through at most the BIST multiplexer. Every macro output
reaches a register through the test-mode multiplexer and at most the final
engine's row shifter or the BIST compare, so no filter arithmetic follows a
macro read in the same cycle.

Aligned schedule
~~~~~~~~~~~~~~~~

The table gives the cycles of one subblock's schedule, counted from the
aligned cycle 0 (the lane's cycle 0, one later for a subblock that arrives on
an odd phase at P = 1). The constants are in ``rtl/dmvr_pkg.sv``, and the
cycles were read from a simulation of the lane at commit c91ee97 with
subblocks at spacings of 256 and 257 cycles. The filter stages added since
moved none of them, and at commit 5e02aef the search and final unit tests
still find every read at its cycle.

=============================== ====================== =========== =========== ===========
Event                           Rule                   P = 1       P = 2       P = 3
=============================== ====================== =========== =========== ===========
window rows written             r + 1                  1-23        1-23        1-23
original rows written           r + 1                  1-16        1-16        1-16
search start, first read        ``SEARCH_START``       26          26          26
pair length C                   6, or ceil(5/P)        6           3           2
last search read                26 + 39 C + 2 or + 1   262         144         105
search end                      26 + 40 C              266         146         106
ranking of the pass sums        one sum a cycle        82-278      58-158      50-118
gather of the four neighbours   after the last rank    279-283     159-163     119-123
refined offset valid            search end + 24        290         170         130
final start F                   refined offset + 1     291         171         131
final window reads              F + 2 + 4 k, k 0-22    293-381     173-261     133-221
original reads                  F + 35 + 4 k, k 0-15   326-386     206-266     166-226
result beats at the lane port   F + 91 to F + 107      383-399     262-278     222-238
=============================== ====================== =========== =========== ===========

At P = 1 the result beats leave one cycle later than the rule, through the
alignment stage, and a subblock that arrived on an odd phase skips that stage,
so at every P the beats are at the same cycles of the lane's own cycle 0.

Note that the final filter's first window read is two cycles after its start
pulse, because the offsets are latched in the start cycle and the first row
address is formed in the next. Every final read is therefore on the parity
of F, which is what the sharing below relies on.

Sharing the macro ports and engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dealer is round-robin over eight lanes and first beats are at least 32
cycles apart, so a lane receives a subblock at most once every 256 cycles. At
P = 1 the aligned cycle 0 is always on an even phase, so the aligned spacing
of two subblocks is even and at least 256 (an arrival spacing of 257 gives an
aligned spacing of 256 or 258). The next subblock's schedule therefore starts
at an aligned cycle of 256 or later of the current one, and each resource
that two subblocks could claim is free by then, as the table shows.

========================= ================================= =========================== ======================================
Resource                  Held by one subblock (P = 1)      Next subblock from          Result
========================= ================================= =========================== ======================================
window write port         1-23                              257                         free
original write port       1-16                              257                         free
window read port, search  26-262, even cycles only          282                         free for the next search
window read port, final   293-381, odd cycles only          282 (search), 547 (final)   split by phase with the next search
original read port        326-386                           582                         free
search front end          26-278                            282                         free
search gather and fit     279-290, result held to 291       535                         free
final engine              291-396                           547                         free
result registers          381-399                           637                         free
========================= ================================= =========================== ======================================

At P = 2 and 3 the last final read (261 and 221) comes before the next
subblock's first search read at 282, so the two engines never claim the read
port in one cycle. At P = 1 the final reads of one subblock fall between the
search reads of the next, and the read port is split by phase. The search
reads at pair cycles 0 and 2 of six-cycle pairs that start on even cycles, so
all its reads are even. The final start F = 291 is odd and its reads are at F
plus even numbers, so all are odd. The aligned cycle 0 is even for every
subblock, so the split holds at every spacing. The lane combines the two
engines' requests with an OR, and the lane testbench asserts in every cycle
that the search and the final filter never read together, that each keeps to
its phase, and that no word is read and written in one cycle.

At P = 1 the gather and the error surface of one subblock overlap the start
of the next subblock's search. The gather reads the finished sums through the
ranking's read port in cycles 280 to 283, while the next subblock ranks its
first sum only in cycle 338. The error surface latches the best offset and
the early flag in cycle 281, one cycle before the next start clears that flag.
This one-cycle margin is a hazard for any change of the search's pipeline
depth. The search and lane tests send subblocks at exactly 256 cycles.

Every lane therefore finishes with each resource before the next subblock
needs it, and takes one subblock every 256 cycles for as long as the input
offers it. Eight lanes take one subblock every 32 cycles at P = 1, 2 and 3.

Flip-flop and cell budget
-------------------------

Storage sets the lane's size more than arithmetic does (R6). The table gives
the cells and flip-flops of each unit at P = 2 from the synthesis of run
``lane-3`` (RTL commit b1f2954, SS libraries, 0.943 ns, every register kept,
before the scan swap and placement). The lane's RTL has not changed since,
and the synthesis of runs ``lane-4`` to ``lane-7`` gives the same figures.
The cell counts include the unit's flip-flops and clock gates.

=================== ============ ============
Unit                Flip-flops   Cells
=================== ============ ============
input capture       620          622
lane control        103          303
RAM wrappers (12)   0            644
lane BIST           28           1,042
search engine       3,177        12,594
final engine        9,355        31,002
lane output         210          420
lane glue logic     0            1,698
total               13,493       48,325
=================== ============ ============

Within the final engine the line buffer holds 3,000 flip-flops (25 groups of
120 bits), the row store 2,080 (13 entries of 160 bits), the SATD unit
1,184, the two vertical filters 1,352, the two horizontal filters 824 and
the two row shifters 460. Within the search engine the best-offset unit holds
566 and the SAD array 476. The 12 macros come on top of these cells.

At P = 2 the lane comes to 48,325 cells at synthesis, 1.86 times the
specification's estimate of 26,000. Eight lanes and the top's own 13,475
cells come to about 400,000 cells at synthesis, against the estimate of
about 222,000. Placement, the clock tree and repair add about a fifth, so
the routed lane of run ``lane-7`` (release 1.0) has 59,013 cells. With the
chains stitched in tiles of each clock gate (section Scan) and the wider
outline of release 1.2, the routed lane of run ``lane-13`` has 54,393, and
the clock tree and repair add 2,713 cells to the 51,680 placed ones, in
place of 7,431 in release 1.0. The gap is in the final
engine, whose line buffer and row store alone hold 5,080 flip-flops. It
produces four outputs of each list a cycle so that a subblock passes it in
106 cycles. Half that rate would add about 100 cycles of latency, which
P = 1 cannot afford within the limit of 450 cycles.

The sizing parameter was chosen on trial syntheses of the whole lane at
commit c91ee97, where P = 1 saved only 565 cells (1.2%) for 121 cycles more
latency and P = 3 added 4,439 cells (9.3%) to save 40 cycles. It stays at 2.
The lane has not been synthesized at P = 1 or 3 since. SLVT cells are 6.6% of
the placed lane of run ``lane-3``, 9.78% of the routed lane of run
``lane-7`` and 8.57% of the routed lane of run ``lane-13``, against the
limit of 35%.

The top's own logic synthesizes to 13,475 cells with 5,525 flip-flops in
run ``top-5`` (RTL commit 96594a5), with the lanes as hardened blocks.
Routed, it had 50,200 cells in run ``top-7`` (release 1.0), most of them
generic buffers on the spines, and 28,721 in run ``top-9`` (release 1.1),
where the spines carry planned repeaters (section Spine repeaters). In run
``top-12`` (release 1.2) it has 28,648, and in run ``top-13`` (release 1.3)
30,528.

=================== ============ ============
Unit                Flip-flops   Cells
=================== ============ ============
input spine         2,688        3,359
result merge        1,050        2,310
event counters      393          1,699
input port          731          906
TAP                 218          717
register file       146          664
BIST controller     277          657
reset control       22           38
top glue logic      0            3,125
total               5,525        13,475
=================== ============ ============

The input spine holds four branches of 672 bits. The top's glue logic is
almost all inverters (3,107 of its 3,125 cells), which synthesis places
outside the units.

Top
---

Input spine and dealer
~~~~~~~~~~~~~~~~~~~~~~

``u_input_port`` registers the 674 input bits at the west edge, checks the
protocol on the registered beat, and deals each accepted burst to the lane
that the round-robin pointer names. It drives one window valid and one
original valid for each lane, so only the dealt lane loads the beat.
``u_input_spine`` copies the registered beat into four branch registers, one
for each pair of lanes, which are placed in the spines next to their pair. Each
branch net then drives only the two lanes of its pair. The valids travel beside
the branches from the input port's own registers. The input side therefore
has two register stages from the top's ports to the lane's ports.

Result spine and merge
~~~~~~~~~~~~~~~~~~~~~~

Every lane output is zero while it is not valid. ``u_result_merge`` ORs the
two lanes of each pair into a register placed beside them, then ORs the four
pairs into the east-edge registers, which drive ``res_valid``, ``res_last``,
``res_data`` and ``res_info`` directly. The output side has two register
stages. The spines need no balancing stage, because every lane is two stages
from both edges.

Latency
~~~~~~~

The latency from the first window beat at ``win_data`` to the last result beat
at ``res_info`` is the same for every subblock and lane.

================================================ =========== =========== ===========
Segment                                          P = 1       P = 2       P = 3
================================================ =========== =========== ===========
top inputs to the lane's port                    2           2           2
lane cycle 0 to the final start F                291         171         131
final start to its last result beat              106         106         106
lane output register                             1           1           1
alignment stage                                  1           0           0
lane's port to the top's outputs                 2           2           2
total                                            403         282         242
================================================ =========== =========== ===========

The final engine's 106 cycles are its 105-cycle count to the info beat and its
output register. The total is within the specification's limit of 450 cycles
at every P, with 47 cycles to spare at P = 1. At commit 5e02aef the lane test
measures the lane's share as 399, 278 and 238 cycles. The top-level
testbench of commit add9004 measures 282 cycles at P = 2, and the parameter
builds measure 403 and 242 cycles at P = 1 and 3 (commit 46e03ea). Each of
them checks that the latency never varies (see Verification).

Register file, TAP and BIST controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file (``u_regfile``, on ``pclk``) holds ``CONTROL`` and serves
the status, counter and fail-flag addresses of the interface chapter. The six
event counters (``u_event_counters``) count in the ``clk`` domain, because two
events can fall within one ``pclk`` period (R2). A counter read takes a
snapshot of all six through one four-phase handshake and returns the addressed
word from it. Each counter is split into two 16-bit halves with a registered
carry to meet the core clock.

The TAP (``u_tap``, on ``tck``) implements IDCODE, BIST_START, BIST_RESULT and
BYPASS. ``trst_n`` acts on its flip-flops directly, so the first ``tck`` edge
after the release already samples TMS (R5). The instruction and the BIST
request are updated on the falling edge of ``tck`` in Update-IR and
Update-DR, as IEEE 1149.1 asks, and ``tdo`` changes on the falling edge. The TAP's registers are left off
the scan chains, because they control the test.

The BIST controller (``u_bist_ctrl``, on ``clk``) takes a request from the TAP
through a handshake and runs the sequence of the interface chapter (section
BIST). It closes the input port, waits 512 cycles, which is more than the
longest latency the specification allows, raises the select and idles the
command bus before and after the march, and ends with a synchronous reset of
the lanes that keeps their fail flags (R4). Each operation is registered once
in the controller and once for each lane pair, and each lane registers it
again before its multiplexers. Almost all of a run is the drain and the
1,280 march operations, and the interface chapter (section BIST) gives how
long it closes the input port.

Resets
~~~~~~

Each clock domain has its own reset, and the interface chapter (section
Resets) specifies what each does alone, its minimum length and the first
transfer after it. In the RTL, ``u_reset_ctrl`` synchronizes ``rst_n`` and
``presetn`` on assertion and release (R13) and bypasses both synchronizers in
``test_mode``. The core reset passes a root, a branch and a leaf register, so
all eight lanes, the input port and the result spine leave reset in the same
cycle. The per-lane valid registers take their reset from the branch stage,
one cycle ahead of the lanes, so no lane ever sees a valid beat in reset (R1).
The BIST exit pulse enters the lane branch only.

The test-mode bypass of each synchronizer (``dmvr_reset_bypass``) is built
from two kit cells, an inverter and an AO22, instantiated in the RTL so that
synthesis keeps their form. With ``test_mode`` at 0 the raw ``rst_n`` and
``presetn`` then reach only their synchronizers. A bypass that synthesis
mapped as a multiplexer had kept a consensus term through which ``rst_n``
reached the root registers directly, and the crossing check failed on it
(commit 96594a5).

Crossings
~~~~~~~~~

Every crossing goes through ``dmvr_sync``, as a flag or a handshake, or is a
word that changes only while a synchronized flag says it is stable.

=============================== ================== ================================================
Signal                          Direction          Scheme
=============================== ================== ================================================
``CONTROL.port_enable``         ``pclk`` to clk    two-stage synchronizer in the input port
port open                       clk to ``pclk``    two-stage synchronizer in the register file
counter snapshot request, ack   both ways          four-phase handshake, synchronizer each way
counter snapshot (6 x 32 bits)  clk to ``pclk``    held still by the handshake while it is read
BIST request, ack               ``tck`` and clk    four-phase handshake, synchronizer each way
BIST state (2 bits)             clk to ``pclk``,   Gray-coded, synchronized, taken when two samples
                                ``tck``            agree
BIST fail flags (96 bits)       clk to ``pclk``,   loaded while the synchronized state shows done
                                ``tck``
``rst_n``, ``presetn``          asynchronous in    two-stage synchronizer in their own clock
``trst_n``                      asynchronous in    direct, on the TAP only
=============================== ================== ================================================

Scan
----

Scan flip-flops replace the plain ones after the floorplan. The chains are
stitched by location in a stage of their own between global and detailed
placement (``flow/scan_stitch.tcl``), and detailed placement legalizes the
added latches and gates. The stitching stage traces each chain back from its
``scan_out`` in the stitched netlist and writes the order of its cells into
the build (``chains.json``), where the floorplan check and the scan shift
check read it.

Each lane has 16 segments. Its flip-flops are cut into 16 bands from south to
north, and each band ends in a lockup latch that opens on the low phase of
``clk``, beside its ``scan_out`` pin. The lane's 13,493 flip-flops give
segments of 843 or 844. Inside a band each clock gate's flip-flops, the
ungated ones counting as one more gate, are cut into tiles of 5 um
(``SCAN_GATE_TILE``). The stitcher runs one tile at a time, nearest flip-flop
first. The next tile is the one whose nearest flip-flop lies closest to where
the last tile ended, plus a penalty of two tiles' sides for a change of gate,
so that a gate's tiles still run together where they touch. The whole segment
is then untangled: a stretch whose reversal shortens the path is reversed,
unless that adds a change of gate at its two ends (``scripts/scan_order.py``).
A hop between two gates parts the launch and capture clocks high in the tree
and needs hold buffers in shift, so the number of gate changes is kept low
(490 in ``lane-13``) while each segment keeps to placement order. A hop
longer than 10 um gets a BUFx2 beside its launching flip-flop, because the
scan wire hangs on the flip-flop's functional output.

The top has 16 chains from ``scan_in`` to ``scan_out``. Chain n starts with a
share of the top's flip-flops and ends the share in a lockup latch beside the
first lane. It then passes segment n of every lane in the order 4, 5, 6, 7,
3, 2, 1, 0, up the east column and down the west one, and leaves from lane 0
at the south edge. The top's share is
sized so that every chain holds 7,077 or 7,078 flip-flops, well within the
2% that the specification allows. The TAP's registers are left off the
chains, because they control the test, and so is the first stage of every
synchronizer, because it samples an asynchronous input. The chains therefore
hold 5,298 of the top's 5,525 flip-flops.

The top's flip-flops stand in the spines and at the south end of the central
spine, where the 143 ``pclk`` flip-flops on the chains lie among ``clk``
ones. The stitching stage legalizes the placement before it reads their
places, because detailed placement moves some of the control strip's
flip-flops by up to 65 um from their global places. Every ``pclk``
flip-flop goes to the share of chain 0, ahead of its ``clk`` ones, and the
``clk`` flip-flops are split into compact groups of the remaining sizes by
halving their area across its longer side again and again. A share runs its
``pclk`` flip-flops before its ``clk`` ones, so a group that held both
clocks side by side would be run over twice. Each clock's part of a share is
ordered from the chain's ``scan_in`` pin by the nearest flip-flop, and the
order is then shortened by reversing stretches of it (2-opt) while that
gains. The ``clk`` part ends at the first lane's ``scan_in`` pin, where its
lockup latch stands.

A low-phase lockup latch sits at every partition crossing and wherever a
chain passes from ``pclk`` to ``clk`` flip-flops (R3).

================================== ========== =========================================
Latches at the top                 Count      Place
================================== ========== =========================================
end of a lane segment              128        inside the lanes, 16 in each
end of the top's share             16         beside the first lane of each chain
from ``pclk`` to ``clk``           1          in chain 0
total                              145        10 on chain 0, 9 on the others
================================== ========== =========================================

Every ``scan_out`` leaves the top through an AND gate with ``scan_en``, so it
is 0 in mission mode whatever the last lane's latch holds. The lane's
``scan_in`` and ``scan_out`` ports stand in its RTL with ``scan_out`` tied
low, so that its abstract and RTL agree, and the stitching stage replaces the
tie. The figures above come from the chain maps of runs ``lane-13`` and
``top-13``.

The chain map in ``doc/chains/`` is generated by ``make chain-map``
(``scripts/chain_report.py``) from the final netlists and placements of both
levels, and the committed one comes from runs ``top-13`` and ``lane-13``. It
lists each chain's runs of flip-flops, lane segments, lockup latches and
crossings, and it fails unless every chain keeps the order of the stitched
map. It measures placement order by the
scan wire of each chain, the Manhattan length of its hops from cell to cell
inside the top's share and inside each lane segment, against a greedy
nearest-neighbour order of the same cells from the same first cell. Over N
cells spread evenly on an area A, the stitcher's serpentine with the column
count it picks runs about 1.33 √(NA), and the nearest-neighbour order 1.1 to
1.3 √(NA). A chain in placement order therefore reads 1.0 to 1.2, and an
order that ignores placement reads ten or more. The bound is 1.5, which
leaves room for the moves of detailed placement, the clock tree and hold
repair after stitching, and for the gaps at the macros. The hops between
partitions are listed apart and not judged. The top's own share of every
chain is held to the same bound on its own. Its order ends at the first
lane's pin, so a group that spreads on both sides of that pin reads above
1.0, and a shorter order than the greedy one reads below it. On
``top-13`` and ``lane-13`` the chains are 0.014% apart in length, the
lane's segments read 1.01 to 1.39 and the top's shares 0.75 to 1.16, and the
whole chains read at most 1.34. ``make check-all`` runs the same report
(``make check-chain-map``), so ``make signoff`` fails where it fails.

Release 1.1 ran each gate's flip-flops of a band whole, the gates one after
another by their mean x. Gates whose flip-flops lie among each other then
sweep the same ground again, and on ``lane-10`` the segments read up to 1.74
(in segment 8 the 13 entries of the row store, about 11 flip-flops each
between x = 119 and 157 um, were swept 13 times). The plain
nearest-neighbour order would change gate 4,393 times against 299. The tiles
bring the segments to placement order for 490 gate changes
(``runs/release_1_2.rst``).

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is a rectangle at 54% utilization, counting every placed cell and
the macros against the core, and the floorplan check holds the detail-placed
lane to it within 0.5 points. The outline is derived from the frozen RTL
(96594a5) at detailed placement, with areas as the placer counts them.

================================================== ============
Part                                               Area (um2)
================================================== ============
cells, taps and port buffers of ``lane-10``        9,440
macros (8 x 8.36 x 33.6, 4 x 6.08 x 16.8 um)       2,656
placed in all                                      12,096
core needed at 54%                                 22,400
================================================== ============

The height must be a multiple of 2.16 um, so that the row edges and the M4
tracks meet the flush macro rows, and the width a whole number of 0.054 um
sites. Three ways to reach 54% were weighed:

* A wider lane keeps its 64 rows, the macro rows and the top's height. Each
  um of lane width costs 2 um of top width, because two lanes stand side by
  side, and the top's grid, spines and chain order follow by query.
* A taller lane costs 4 um of top height for each um, since four lanes
  stand in a column, and the next step of 2.16 um gives 54.4%, near the edge
  of the band.
* Cell area recovered at the present outline would need 1.2 points (about
  270 um2) of cells taken out on frozen RTL, where repair's buffers and the
  scan swap are the only freedom, and would cost setup slack.

The lane is therefore widened by 3.51 um to 161.892 x 138.240 um (2,998
sites, 22,380 um2), within the die goal of 22,500 um2. The extra width falls
in the datapath band between the window pairs and the original column. On
``lane-13`` the detail-placed lane stands at 54.04% (51,680 cells) and the
routed one at 55.3% (54,393 cells).

================ ============ =================================================
Run              Utilization  Stage
================ ============ =================================================
``lane-2``       53.8%        detailed placement, RTL 67ecd7e, 158.382 um wide
``lane-3``       54.9%        detailed placement, RTL b1f2954
``lane-7``       55.2%        detailed placement, RTL 96594a5 (release 1.0)
``lane-7``       57.8%        routed
``lane-10``      55.2%        detailed placement (release 1.1)
``lane-10``      56.4%        routed
``lane-13``      54.0%        detailed placement, 161.892 um wide (release 1.2)
``lane-13``      55.3%        routed
================ ============ =================================================

Releases 1.0 and 1.1 kept the outline of 158.382 x 138.240 um (21,895 um2),
which had been set from the placement of ``lane-2`` before the RTL grew, and
their placed lanes stood at 55.2%. With the floorplan check's old tolerance
of 4 points they passed; at 0.5 points the check fails on release 1.1's
placed lane at 55.25%. The first outline of 130.032 x 114.48 um was sized
before any synthesis and would have been filled to about 78%.

The routed lane has 2,713 more cells than the placed one, most of them clock
buffers and hold buffers. Port buffers are not among them, because detailed
placement adds them and the placed figure counts them
(``runs/release_1_2.rst`` counts them by kind).

The four L0 window macros stand along the north edge and the four L1 macros
along the south edge, flush with the core, as two back-to-back pairs per row
(R0 with its pins west and MY with its pins east) separated by a 12 um channel
and starting 14 um from the west edge. The datapath fills the band between the
rows and runs west to east: input capture at the west edge, the search and
the final filter in the middle, and the four original macros in a column 16 um
from the east edge, pins facing west to the SATD and output logic. Every macro
keeps a halo of 2 um. The flow places them by query in
``flow/dmvr_lane/macros.tcl``.

Top outline
~~~~~~~~~~~

The lanes stand in two columns of four, lanes 0 to 3 in the west column and 4
to 7 in the east column, south to north, all in R0 so that their inputs face
west. The widths of the spines and strips and the lane outline give the top's
outline, with lane places snapped to 1.728 um in x and 2.16 um in y
(``flow/dmvr_top/outline.tcl``).

======================== ========= ========================================================
Part                     Width     Carries
======================== ========= ========================================================
west spine               40 um     the input bus north and south to the west column
central spine            40 um     the input bus to the east column, results of the west
                                   column
east spine               24 um     results of the east column
horizontal spine         40 um     the input bus from the west pins, results to the east
                                   pins, between the second and third lane rows
channels                 10.8 um   plain gaps between the other lane rows, within 12 um
control strip            30 um     register file, TAP, BIST controller, counters and reset
                                   synchronizers, along the south edge
north margin             5.4 um
======================== ========= ========================================================

The width is then 40 + 2 W + 40 + 24 um and the height 30 + 4 H + 2 x 10.8 +
40 + 5.4 um for a lane of W x H, each step rounded up to the placement grid.
With the lane of 161.892 x 138.240 um the top is 430.272 x 652.320 um
(0.281 mm2), and its core of 280,675 um2 meets the locked goal of at most
281,900 um2. The snapping makes the west spine 41.472 um, the central spine
40.284 um, the east spine 24.732 um, the horizontal spine 41.04 um and the
north margin 6.48 um. The channels stay at 10.8 um, and the lanes cover 63%
of the die. Every 1.728 um of lane width adds 3.456 um to the top's width.
Releases 1.0 and 1.1, with the lane of 158.382 um, had a top of 423.360 x
652.320 um (276,166 um2, ``runs/top_trial.rst``).

The spine widths are sized for the buses. The vertical layers M5 and M7 give
36.4 tracks per um, and the horizontal layers M4 and M6 the same, so a 40 um
spine has about 1,450 tracks along its length. The west spine carries the 674
input bits (46% of its tracks). The central spine carries the input bits to
the east column and the 210 result bits of one west pair (61%). The horizontal
spine carries the input bits west of the central spine and the 420 result bits
of the two west pairs east of it (46%), and the 24 um east spine carries the
210 result bits of one east pair (24%). These are estimates from the RTL's bus
widths, before any routing.

Spine repeaters
~~~~~~~~~~~~~~~

Every spine net is a one-way run from a register, or from a lane's output
pin, to loads up to 360 um away. The repeater and its pitch are derived from
the platform's wire figures, which the flow reads for its estimates (the
extraction rules give the same resistance within 12%), and from the slow
corner's Liberty.

========== ============= ============= ==============
Layer      ohm/um        fF/um         Best pitch
========== ============= ============= ==============
M4         20.3          0.189         133 um
M5         19.3          0.172         143 um
M6         11.9          0.176         179 um
M7         12.5          0.147         192 um
========== ============= ============= ==============

``BUFx12_ASAP7_75t_L`` at SS has a drive resistance of 456 ohm (the slope of
its delay table from 5.8 to 23 fF at 20 ps input slew), an intrinsic delay of
25.1 ps and an input of 1.16 fF. A segment of length L then takes
t0 + R (cL + Cin) + rL (0.38 cL + 0.69 Cin), and the delay per um is least
at L = sqrt((t0 + R Cin) / (0.38 rc)), the last column above. At a pitch of
150 um the delay per um is within 1% of the best on M4 and M5 (0.49 and
0.45 ps/um) and within 3% on M6 and M7 (0.38 and 0.35 ps/um), so one pitch
serves every layer from M4 up. M2 and M3 have about twice the resistance.
The flow does not hold the spine nets to M4 and above, so the router
chooses their layers. A BUFx4 would take 0.63 ps/um on M4, and a BUFx16f
gains less than 10% for twice the input load.

The registers, the inverters that synthesis puts behind their QN outputs and
the lanes' own port buffers (BUFx2) are too weak for such a run, so a spine
net that runs further than half a pitch starts with a repeater beside its
driver. It gets another repeater one pitch further on while more than 1.25
pitches remain, and loads whose ways meet there share it. Ways run along the
vertical spine of their driver and, to another spine, along the horizontal
spine. With the branch registers and pair registers in the spine beside the
channel between their two lanes, the floorplan gives these counts.

================================ =============================== ========= ========== =========
Run                              Way                             Per bit   Bits       Repeaters
================================ =============================== ========= ========== =========
input register to the branches   164 um to a west pair, 354 um   4         672        2,688
                                 to an east pair
branch register into its lanes   up to 136 um                    1         4 x 672    2,688
lane pin to its pair register    13 to 141 um                    0 or 1    8 x 210    984
pair register to the east edge   359 um from a west pair, 168    3 or 1    4 x 210    1,680
                                 um from an east pair
all spines                                                                            8,040
================================ =============================== ========= ========== =========

``flow/dmvr_top/spine_buffers.tcl`` places these repeaters in detailed
placement, before repair, on the nets that it finds from the data flow. It
first takes out the buffers that timing-driven global placement put on those
nets. The placer sets the branch and pair registers nearer the horizontal
spine than the channels, which shortens the first and last runs and
lengthens the far lane's branch, so the placed top of run ``topbuf-3`` has
6,043 repeaters. Repair then resizes them and adds its own buffers where the
routed estimate leaves too little margin to the slew limits. At the top it
keeps 15% of every slew limit in hand on the global routes, because the
repeaters that it sized down to BUFx2 otherwise left extracted slews over
the limit (``runs/top_growth.rst``, ``runs/spine_buffers.rst``). Since
release 1.2 the script gives a repeater only the loads that it brings at
least half a pitch nearer. The routed top of run ``top-13`` keeps 5,799
spine repeaters, within the 8,040 that the pitch predicts, beside 2,499 slew
and load buffers, 2,124 setup rebuffers and remapped cells, 5,036 hold
buffers for the functional mode and 384 for shift, 970 port buffers and 314
clock buffers (``runs/release_1_3.rst``).

Pins and layers
~~~~~~~~~~~~~~~

======== ======================================================== ================ =========
Level    Edge and pins                                            Layer            Routing
======== ======================================================== ================ =========
lane     west: every input, L0 rows beside the north macros, L1   M4               up to M6
         rows beside the south macros, control and original rows
         between
lane     east: every output in bus order                          M4
top      west: window and original buses and ``clk``, centred on  M4               up to M7
         the horizontal spine
top      east: result buses, centred on the horizontal spine      M4
top      south: resets, APB, TAP and scan                         M5
======== ======================================================== ================ =========

M8 and M9 carry only the top's power mesh.

Clocking
--------

``clk`` enters on the west edge in the middle of the input pins, at the
horizontal spine. Each lane builds its own tree from its ``clk`` pin, and the
top's tree balances the lanes' insertion delays, which the lane's timing
views carry, against its own registers. Both trees are built from LVT
buffers up to BUFx12, with the skew bounded at 25 ps at the top and 32 ps in
the lane. At 25 ps the tree builder pads the lane's faster branches to the
slowest one, which gave between 613 and 967 buffers by chance of placement,
and from 30 ps on it keeps a tree of about 21 ps with 490 to 570 buffers
(``runs/lane_scan_order.rst``). The tree builder places the top's buffers
itself, so its root is not fixed at the crossing of the spines. ``pclk`` and ``tck`` have small trees in the control strip.

In run ``lane-5`` the lane's tree has 912 buffers and reaches its registers
276 to 286 ps after the clock pin, with every register-file clock pin within
8 ps of the register mean. In run ``top-5`` the top's tree reaches the lanes'
clock pins at 391 to 407 ps and its own registers at a mean of 579 ps, so the
lanes' registers see the clock within about 50 ps of the top's. The ``pclk``
tree is not balanced with ``clk``. In scan shift, where both are pulsed in
phase, hold from ``pclk`` flip-flops into the first stage of the input
port's synchronizer missed by 357 ps at SS on ``top-5``. That stage is off
the chains, so its hold is released in shift (constraints chapter, section
Crossings and asynchronous inputs), and the whole run on ``top-5`` then
passed shift-mode hold with +26.4 ps at SS. Both records are in
``runs/lane_route.rst`` and ``runs/top_route.rst``.

Every mode of both levels limits the slew on the clock paths to 75 ps at SS
(constraints chapter, section Clocks), and both trees are built to meet it.
``make check-clock-slew`` reads the slew at every pin of the trees, the
buffers, clock gates and register clock pins included, in every mode at SS
and FF on the final netlists. It fails where a pin is over the limit and
where a level's constraints set no limit. On ``lane-7`` and ``top-7`` it
read 13,621 clock pins in the lane and 114,512 in the flat top and passed,
with the worst pin at SS at 62.8 ps at the top, in ``u_input_port``, and at
55.3 ps in the lane. On ``lane-13`` and ``top-13`` (release 1.3) it passes
with the worst pin at 61.2 ps at SS, inside a lane. In run ``lane-7`` the
lane's tree reaches its registers at a mean of 240.8 ps after the clock pin
at SS, with 19.4 ps of skew.

Clock gates stand behind ``dmvr_clock_gate`` and are instantiated in the RTL,
never inferred. A lane has 88 of them at P = 2: one for each port of each
macro (24), one for each of the two input capture registers, and the rest for
register banks of the two engines, such as the SAD sums, the line buffer and
each row-store entry. Each is opened by the load that it serves, and
``scan_en`` opens all of them for shift.

Power grid and IR drop
----------------------

The lane has rails on M1, doubled on M2, straps on M5 at a 2.7 um pitch and
on M6 at a 5.4 um pitch. Each macro's M4 supply pins are crossed by M5 straps
every 1.08 um, and the grid's keep-out around a macro (1 um) is narrower than
the rows' halo (2 um), so that the rails beside a macro still meet a strap.
Its M6 straps are its supply pins. The top has the same rails, with M5 and
M6 straps both at 5.4 um, for its own cells and adds M7 straps at a 10.8 um pitch, which cross the lanes' M6
pins, and a mesh on M8 and M9 of 2 um straps with one strap of each rail every
8 um on both layers. Bumps in one array at a 50 um pitch, VDD and VSS
alternating as on a checkerboard, feed the M9 straps, and the grid step
writes their feed points for sign-off.

The static IR limit of 3% per rail at 1.25 times the power of all lanes at full
rate is divided between the levels, because their drops add. Sign-off holds the
top to 2.0% and the lane to 0.4% at the workload's power, and (2.0 + 0.4) x
1.25 gives exactly 3.0% (R8). The sustained workload keeps every lane at full
rate. Each active 128x64 macro counts 2.5 mW and each active 32x46 macro
1.0 mW, which is 24 mW per lane and 192 mW for the eight lanes.

The register files' Liberty is typical only, so every power and IR figure that
rests on it is an estimate. Sign-off adds the stated macro power to what the
Liberty gives, which makes its figure conservative by the Liberty's share, and
the project's own IR script also evaluates the stated case alone (R7). The
M8 and M9 mesh was sized for the density of 3.8 W/mm2 over the lanes that R8
derived for the first outline, which the larger outline lowers.

The first routed lane (run ``lane-5``) dropped 0.61% on VDD and 0.63% on VSS,
at the 32x46 macros, which met one M5 strap of each rail with the core straps
alone, and at leaf clock buffers in the rows beside the macros. With the grid
above the lane drops 0.18% on each rail (run ``lane-6``), and the routed top
of ``top-5`` dropped 1.31% on VDD and 1.42% on VSS against its 2.0%
(``runs/lane_signoff.rst``, ``runs/top_signoff.rst``). Run ``lane-7`` drops
0.22% on VDD and 0.19% on VSS against 0.4%, and the whole run on ``top-7``
drops 1.30% on VDD and 1.41% on VSS against 2.0%. The
project's own check (``make check-ir-sum``) adds the two levels' drops and
scales the sum by 1.25. On the sign-off figures of ``lane-7`` and ``top-7``
it gives 1.90% on VDD and 2.00% on VSS against
3% (1.85% and 2.00% on ``lane-6`` and ``top-6``, 2.40% and 2.56% on
``lane-5`` and ``top-5``).

In release 1.3 the lane of ``lane-13`` drops 0.184% on VDD and 0.165% on
VSS, and the top of ``top-13`` drops 1.256% and 1.188% on the bump array
above. The summed check gives 1.80% on VDD and 1.69% on VSS, and 1.40% and
1.32% with the register files at their stated power alone
(``runs/ir_report.rst``). Releases up to 1.2 fed each rail from a lattice of
its own at a 50 um pitch, twice the bumps, and ``top-12`` dropped 0.970% and
1.114% on it.

Port budgets and timing margins
-------------------------------

The window and original inputs carry 380 ps of input delay and go straight
into the west-edge registers, which leaves 535 ps for the pin-to-register path
after the 28 ps of setup uncertainty. The results carry 420 ps of output delay
and come straight from the east-edge registers, which leaves 495 ps for the
clock-to-pin path. APB has 5 ns each way. Inside the hierarchy the lane takes
60% of the period at its ports and the top 40%, so a lane and a top that each
meet their share meet the whole path. The constraints chapter derives these
shares from the spine and merge paths and lists every exception.

Inside the lane the macro reads are registered before any filter (see
Memories and slots), so the macro read and the best-offset compare that the
plan expected to be tight never appeared among the worst paths. The placed
lane of run ``lane-2`` missed by up to 8.6 ps instead on the pass select of
the search's bilinear filter and on the pair sums of the 8-tap filters,
which the select copies and the sums over two stages mended
(``runs/lane_placement.rst``).

============ ======================== ============== ============== =============================
Run          Stage                    Setup (ps)     Hold (ps)      Worst place
============ ======================== ============== ============== =============================
``lane-3``   detailed placement       +4.7                          final engine, tap products
``lane-5``   routed                   +30.1          +9.1           functional mode, SS and FF
``lane-6``   routed                   +29.7          +8.5           functional mode, SS and FF
``lane-7``   routed                   +36.4          +5.3           functional mode, SS and FF
``top-3``    detailed placement       +26.5                         per-lane valid registers
``top-5``    routed                   -55.7          +8.8           chain starts at APB flops
``top-6``    routed                   0.0            +9.5           lockup latches that borrow time
``top-7``    routed                   0.0            +8.4           lockup latches that borrow time
============ ======================== ============== ============== =============================

These are the flow's own figures in the functional mode, at SS for setup and
at SS and FF for hold (``runs/runs.csv``). The misses of ``top-5`` were chain
starts where a ``scan_in`` port feeds an APB flip-flop, whose crossing bound
ignores the clock latency that the port delay includes
(``runs/top_route.rst``). The scan inputs now take 10% of the core period
outside shift (constraints of f1d71a7), and ``top-6`` and ``top-7`` were
routed with them.

The routed database then passes an ECO stage before fill (``flow/eco.tcl``,
``make eco``), which starts from its own checkpoint. It reads the wires that
detailed routing extracted and times each of the four modes in a session of
its own, with that mode's constraints, at SS for setup and FF for hold.
Where an end misses, it repairs setup or hold on those wires, legalizes the
changed cells, routes again only the nets whose pins, cells or places
changed, extracts the wires again and times the mode once more. After any
repair every mode is timed again, and a third round that still changes the
layout fails the stage. An end misses when its slack is below sign-off's
bar of 0 ps by more than 0.05 ps, half the 0.1 ps to which every report
rounds: the lockup latches that borrow time end at 0 ps, which the timer
gives within 0.0001 ps. On ``lane-7`` and ``top-7`` no mode misses (worst
setup +36.4 ps and 0.0 ps, hold +5.3 ps and +8.4 ps), so the stage passes
the routed database on unchanged and the final DEFs are those of release
1.0, byte for byte. A trial on the lane with the aims raised to +40 ps of
setup and +8 ps of hold made the stage repair: it added 1,302 hold buffers
and changed two cells' threshold, routed 2,630 nets again with no router
violation, and met both aims in every mode in its second round
(``runs/eco_trial.rst``).

Since release 1.1 the stage aims above sign-off's bar, at 9.5 ps of hold in
the lane and 13 ps at the top. Sign-off's extraction gives the top's clock
trunks 3% to 9% more capacitance than the flow's, and on ``top-8`` it read
the hold of the ends under 30 ps up to 5.0 ps lower than the flow, so the
top's aim is the 7.5 ps that it must keep with 5.5 ps beside it. On
``top-9`` (release 1.1) the flow read +13.1 ps of hold at FF and sign-off
+7.6 ps (``runs/signoff_gaps.rst``). On ``top-12`` sign-off read +12.4 ps
against the flow's +13.1 ps. On ``top-13`` it reads +8.4 ps against the
flow's +13.0 ps. Repair of slew, load and
fan-out frees ``scan_en`` and ``test_mode`` of their case analysis first,
since the flow's timer takes no slew on a net that a constant holds and the
scan-enable tree had gone unrepaired on ``top-8``.

Hold repair runs a functional pass and then a shift pass. Before the shift
pass reads the shift constraints, the flow deletes the functional clocks,
and with them every exception between clocks, because such exceptions
outlive a read of new constraints. The functional bound on the APB
crossings would otherwise still apply to ``scan_en`` in shift and show
misses that sign-off, which reads each mode alone, never sees. After every
hold repair, the ECO stage's included, the flow moves each hold cell that
lies further than ``HOLD_CELL_REACH`` (10 um) from its loads to the middle
of those loads, and detailed placement legalizes it. A delay cell left
beside the driver would otherwise drive the whole wire that the stronger
driver carried before (``runs/release_1_2.rst``).

Sign-off's figures come from its runs on extracted parasitics in every
mode at SS, TT and FF. The whole run on ``lane-7`` passes slack everywhere
with +42.1 ps of setup at SS and +7.7 ps of hold at FF (+35.2 and +8.1 ps on
``lane-6``). At the top, the whole runs on ``top-5`` and ``top-6`` passed
slack everywhere with 0 ps of setup at a lockup latch that borrows time and
+9.0 and +7.5 ps of hold at FF. A run of the timing checks alone on
``top-7`` passes with 0 ps at such a latch and +7.9 ps of hold at FF. In
release 1.3 the whole run on ``lane-13`` passes with +42.6 ps of setup at SS
and +9.2 ps of hold at FF, and the one on ``top-13`` with +25.7 ps of setup
and +8.4 ps of hold at FF in all four modes.

At the top the lanes are timed from their views, so the paths across their
boundary are timed flat by the project's own check. On ``top-7`` and
``lane-7`` (release 1.0) that check passes in every mode at SS and FF, with
0 ps of setup at a lockup latch, +42.2 ps past the latches at a flip-flop
inside the final filter of ``u_lane_0``, +184.0 ps at the register files'
input pins (runs ``closure-1`` and ``closure-2``), and +7.7 ps of hold at
FF. The views and the flat netlists agree within 2 ps at the lane boundary
(see Verification). On ``lane-13`` and ``top-13`` the check passes with
+22.9 ps of setup at the lockup latches, +38.7 ps at flip-flops past them,
+202.2 ps at the register files' pins and +8.4 ps of hold at FF.

LVT is the default threshold, and SLVT, which synthesis may use only where a
path needs it, must stay at or below 35% of the cells at each level. The
routed runs of release 1.3 use 8.57% in the lane (``lane-13``) and 8.71% at
the top (``top-13``).

Limits compared with the decoder
--------------------------------

The lane reproduces the decoder's refinement and luma bi-prediction of a 16x16
subblock exactly, as the arithmetic chapter defines them, with these limits.

* It applies no bi-directional optical flow. A decoder applies BDOF after DMVR
  when the sequence enables it and the biased minimum SAD is at least 512, so
  for those subblocks its prediction differs from the lane's.
* It handles 16x16 luma subblocks only. The 8x16 and 16x8 subblocks of blocks
  that are 8 samples wide or high, and chroma, are not refined or predicted.
* It expects the windows with the reference picture's edge padding already
  applied by motion estimation, so it never sees a picture boundary.

Verification
------------

The arithmetic chapter and the reference model in ``model/`` came before the
RTL. The model's tests (``python3 -m pytest model/tests``, 63 tests) check
every step against the chapter, and ``model/gen_cases.py`` writes the vector
sets in ``tests/cases`` (105 directed subblocks and 200 of workload), which
the benches use as expected values.

The top-level testbench (``tb/``) drives the top from the interface chapter
alone. Sign-off runs it twelve times, with the plusargs that
``designs/dmvr_top.json`` lists.

================================= ============================================================
Run                               What it covers
================================= ============================================================
``workload``                      one subblock every 32 cycles through all eight lanes, with
                                  the throughput and latency figures and the power activity
``random``, seeds 1 and 2         random spacing of 32 cycles or more
``directed``                      every directed case through all eight lanes
``protocol``                      every kind of burst drop, refusal and stray beat, with the
                                  counters
``registers``                     every register address, the counter snapshot and APB errors
``tap``                           IDCODE, BYPASS and the instruction scans, with TMS at 0 on the
                                  first TCK after ``trst_n``
``bist``                          a BIST run started through the TAP in mid-traffic, refused
                                  bursts, and clean traffic after the run
``bist_fault``                    a read fault planted in macro 10 of lane 0, which must set
                                  exactly its flag
``reset_core``                    core resets in mid-traffic, while lane 0 sends its first and
                                  ninth result beat, in the release window and in each cycle
                                  of a counter read or BIST request, a BIST run abandoned and
                                  run again, result outputs at 0 from the eighth edge
``reset_bus``                     APB and TAP resets alone, in mid-traffic and in each cycle of
                                  a counter read or BIST request
``reset_together``                all resets together from a random start state
================================= ============================================================

The lane's sign-off runs the same bench, with the lane as ``dut.u_lane_0``.
It also runs a bench on the lane's own ports (``tb/dmvr_lane_port_tb.sv``),
for what the top never does to a lane. Sign-off counts it for coverage and
mutants, but not at a release and not in the gate-level simulation.

================================= ============================================================
Lane port run                     What it covers
================================= ============================================================
``reset_bist``                    a reset that meets a BIST read on the lane's command bus
                                  raises no flag after the release
``test_clock``                    with ``scan_en`` at 1 every port clock runs, and a macro whose
                                  port is idle takes no write
================================= ============================================================

The workload run prints ``FIGURE interval_cycles``, ``FIGURE latency_cycles``
and ``FIGURE latency_spread_cycles``. At the bench of commit add9004 all
twelve runs pass, with an interval of 32 cycles, a latency of 282 cycles and
a spread of 0.

================================= ================================================= ==============================
Bench or check                    What it covers                                    State
================================= ================================================= ==============================
search unit test                  offsets, result cycle and read schedule at P = 1  730 cases pass at P = 1, 2
                                  to 3, from model vectors                          and 3, commit 5e02aef
final unit test                   every result beat, schedule, alternative filter,  584 cases pass, and a
                                  sum limits                                        spoiled beat fails, 5e02aef
lane test                         every beat of the directed and workload sets at   passes at P = 1, 2 and 3,
                                  P = 1 to 3, fixed latency, port ownership, BIST,  5e02aef
                                  burst drops
top smoke test                    all eight lanes around a BIST run, equal latency  passes at P = 2, 5e02aef
parameter builds                  the top-level workload and random runs at P = 1   pass, commit 46e03ea
                                  and 3 (``tests/param``)
top-level testbench               the twelve runs above                             pass, commit add9004
RTL assertions                    no lane takes a beat in reset, lane results       in the RTL
                                  never overlap
coverage                          lines and branches of the RTL under the bench     passes at both levels
mutants                           sign-off's mutants of the RTL under the bench     pass at both levels
equivalence                       placed and routed netlists against the RTL        routed netlists pass on
                                                                                    ``lane-13`` and ``top-13``
                                                                                    (``record-1.3``)
gate-level simulation             the bench on the final netlists                   passes on ``lane-13`` and
                                                                                    ``top-13`` (``record-1.3``)
sign-off                          every level and mode                              passes on ``lane-13`` and
                                                                                    ``top-13`` (``record-1.3``)
================================= ================================================= ==============================

Coverage passes at both levels with all twelve runs, on the RTL of commit
96594a5 and on that of release 1.3, whose TAP changed (run ``record-1.3``). In the whole sign-off runs on ``lane-6`` and ``lane-7`` the bench
covers all 687 lines of the lane (100%) and 252 of its 254 branches (99.2%).
In the whole runs on ``top-5`` and ``top-6`` it covers 1,056 of the top's
1,060 lines (99.62%) and 425 of its 444 branches (95.72%).

Mutants are judged on the bench of commit add9004 and later, in the same
runs, and again in a run of the bench and mutant checks alone on the working
tree after commit 3559a76 (folders ``build/h_mut/lane`` and
``build/h_mut/top``), with the same draw.

======== ====================== ======================= =======================
Level    Run                    All mutants             Control mutants
======== ====================== ======================= =======================
lane     ``lane-6``             27 of 30 (90%)          18 of 20 (90%)
lane     ``build/h_mut/lane``   27 of 30 (90%)          18 of 20 (90%)
lane     ``lane-7``             27 of 30 (90%)          18 of 20 (90%)
lane     ``build/h_mut2/lane``  29 of 30 (96.7%)        18 of 20 (90%)
lane     ``closure-2``          29 of 30 (96.7%)        18 of 20 (90%)
top      ``top-6``              28 of 30 (93.3%)        18 of 20 (90%)
top      ``build/h_mut/top``    28 of 30 (93.3%)        18 of 20 (90%)
top      ``closure-2``          28 of 30 (93.3%)        18 of 20 (90%)
======== ====================== ======================= =======================

Both levels pass the thresholds. The same nine mutants survive the
top-level bench in every run. The lane port bench catches two of them,
lane mutants 9 and 18, which take the lane to 29 of 30 over all modules in
a run of the function checks alone (``build/h_mut2/lane``, draw unchanged)
and in the whole run ``closure-2``;
at a release, which counts the design's own bench alone, the lane stays at
27 of 30. No run catches the other seven within the bench's limits. Six
change no output of the top, and one needs more results than the bench has
time for. Sign-off's proofs did not decide them within their time limit, so
the reasons below are read from the RTL and are not proved.

===== ====== ============================== ================================================
Level Number Change                         Why the top-level bench cannot catch it
===== ====== ============================== ================================================
lane  9      reset of                       The flag differs only while the lane is in reset
             ``u_bist.original_read`` lost  and ``bist_en`` is high with a read. The lanes and
                                            ``u_bist_ctrl`` take their resets from the same
                                            leaf stage, so ``bist_en`` is high at the lane's
                                            first reset edge alone. In the cycle after it
                                            ``u_bist.select`` is already 0, so the macro takes
                                            its functional read enable, and the compare
                                            register is held in reset.
                                            The lane port bench's ``reset_bist`` run holds
                                            the read through the reset and catches it.
lane  18     ``wen_in`` of original macro 3 The macro samples ``wen_in`` only on an edge of
             held at 1                      its gated write clock, which runs while the write
                                            enable or ``scan_en`` is 1. With ``scan_en`` at 0
                                            the pin is 1 at every sampled edge in both
                                            designs. A run with ``scan_en`` at 1 cannot pass
                                            on the final netlist, whose chains then shift.
                                            Sign-off sets such mutants aside only for macros
                                            with a kit RAM's pin names.
                                            The lane port bench's ``test_clock`` run raises
                                            ``scan_en`` in the RTL alone and catches it.
lane  28     SAD lane valid 0 held at 1     At two offsets per cycle, lane 0 is valid in every
                                            phase of a pair. Between pairs the phase register
                                            holds 3, which no offset uses, and after reset it
                                            holds 0 until the first pair. The partial sum
                                            that it then loads is cleared by the first row,
                                            and no total is loaded, because the last-row flag
                                            is 0.
lane  99     release condition of           ``offset_y`` then follows the error surface in
             ``offset_y`` inverted          every cycle but the release cycle. The surface
                                            settles 9 cycles after the gather starts and
                                            holds until the lane's next gather, at least 256
                                            cycles later. The final engine takes the offset
                                            one cycle after the release, so it takes the same
                                            value, and nothing reads it between subblocks.
lane  109    y divider's step flags set in  The y divider takes three extra steps after a
             reset                          reset. Its quotient is read only after the next
                                            gather has loaded it again.
top   10     bit 6 of ``SUBBLOCKS_OUT``'s   The upper half never counts. Showing it takes
             low half held at 0 in the      65,536 results, at least 2.1 million cycles,
             carry                          which is about 160 s of simulation against 40 s
                                            for all twelve runs.
top   14     bit 0 of the sum of search     The filter keeps bits 4 and up of the sum plus 8.
             filter tap 8 of L1 in lane 1   Bit 0 carries into none of them, so the filtered
                                            sample never changes.
top   101    candidate enable of lane 6     The candidate register then also loads on the
             held at 1                      scan reads after an early termination. In those
                                            cycles the best-offset register is gated off, the
                                            termination test has already acted (it acts only
                                            on the centre of pass 0), and the error surface
                                            loads only in the gather, whose reads load the
                                            candidate in both designs.
top   110    line-buffer clock gate of lane The buffer also shifts while idle and before the
             0 open from cycle 0            first filtered row. All 25 stages are rewritten by
                                            the subblock's own rows before the vertical pass
                                            first reads them, so only power changes. The bench
                                            cannot see the gated clock, because it may not
                                            reach inside the design.
===== ====== ============================== ================================================

``make equivalence`` proves the stitched netlist of the lane's detailed
placement equal to the RTL with ``scan_en`` at 0, and the top's netlist of
global placement, before its chains are stitched, equal to its RTL with the
lanes compared at their pins. Sign-off's equiv check proves each final
netlist equal to its synthesized one, and its rtl check compares the final
netlist with the RTL, both with ``scan_en`` at 0. At the top (runs ``top-5``
and ``top-6``) the rtl check proves all 5,525 registers and 245 outputs, with the lanes'
scan inputs also held at 0. In the lane it passes, but 2,632 of its 43,170
compare points in run ``lane-7`` (2,643 in ``lane-6``), in the retimed
filters, rest on 20,000 random cycles rather than a proof.

The project's own checks stand in the Makefile (``make check-all``), with
their scripts in ``scripts/checks/`` and their benches in ``tests/gate/``.
Every one but the chain map was seen to fail when its netlists or reports
were missing, and ``check-clock-slew`` also on a copy of the constraints
without the lane's clock-path limit. The chain map, which joined
``check-all`` in release 1.2, failed on release 1.1's lane. The states below
are those of release 1.3's record run (``record-1.3``), on the netlists and
parasitics that sign-off wrote for ``lane-13`` and ``top-13``
(``runs/release_1_3.rst``).

======================= =========================================== ============================================
Check                   What it covers                              State
======================= =========================================== ============================================
``check-reset-x``       no control output unknown after the resets, passes on the RTL and the final netlists
                        four-state
``check-bist``          BIST through the TAP in all eight lanes,    passes. 12 faults at 0 and 12 at 1 cover
                        clean, with planted faults and in           every lane and all 12 macro positions and
                        mid-traffic                                 raise exactly their flags, and the run in
                                                                    traffic refuses and counts its bursts
``check-scan-shift``    a flush, a walking one and one capture      passes with no wrong bit, all 145 lockup
                        through every chain, probed at every        latches probed and the capture of 12,973
                        lockup latch                                flip-flops predicted
``check-vt``            SLVT share of each level                    passes, lane 8.57% and top 8.71%
``check-ir-sum``        the two levels' drops added at 1.25 times   passes, 1.80% on VDD and 1.69% on VSS
                                                                    (1.90% and 2.00% on ``lane-7`` and
                                                                    ``top-7``)
``check-flat-timing``   the top with its lanes flattened, every     passes, setup +38.7 ps at flip-flops past
                        mode at SS and FF                           the latches and +202.2 ps at the register
                                                                    files' pins, hold +8.4 ps at FF (missed
                                                                    on ``lane-6`` and ``top-6``)
``check-clock-slew``    slew at every clock-tree pin against the    passes, worst 61.2 ps at SS inside a lane
                        75 ps clock-path limit, every mode at SS
                        and FF
``check-chain-map``     chain lengths, and the scan wire of every   passes, lengths 0.014% apart, lane
                        share and segment against 1.5 times a       segments 1.01 to 1.39, top shares 0.75 to
                        nearest-neighbour order (section Scan)      1.16, whole chains at most 1.34
======================= =========================================== ============================================

The states of the same checks on ``lane-7`` and ``top-7`` (release 1.0)
stand in ``runs/bist_final.rst``, ``runs/scan_final.rst`` and
``runs/flat_timing.rst``.

Flat timing of ``top-6`` missed at two places on the lane boundary where
sign-off passed from the lanes' views, by 30.7 ps of setup from the BIST
fail flag of ``u_lane_6`` into ``u_bist_ctrl`` and by 10.7 ps of hold from
the input spine into ``u_lane_5``. The lane's views had been written before
the timer was given the extracted wires, so their arcs left out the wires of
the lane's clock tree and paths. At SS the views gave 301.5 ps from ``clk``
to ``bist_fail[0]`` where the flat netlist gave 544.8 ps.
``flow/views.tcl`` now reads the extracted parasitics back before it writes
each view (commit c5a237d), and the top was routed again on the new views as
``top-7``. On ``top-7`` and ``lane-7`` the views and the flat netlists agree
within 2 ps on both paths, and the flat check passes in all four modes. The
BIST fail flags meet the core period with 134.6 ps to spare, so they need
neither a register stage nor a multicycle exception. At the lanes' edges the
worst slack is +74.3 ps of setup (``u_lane_3``) and +45.6 ps of hold
(``u_lane_4``).

The top's first whole run, on ``top-5``, passed 27 checks, among them
crossings in every mode, slack in every mode and corner, IR drop (1.31% VDD,
1.42% VSS against 2%), power (479.2 mW), DRC with no judged marker and LVS.
It failed three checks (``runs/top_signoff.rst``). Structure found that the
top's allowance for the reserved window bits matched nothing, and that
allowance has since been removed. Levels failed because the lane had not
passed a whole run at the time, and record because the run's figures were
not recorded. The whole runs on ``lane-6`` and ``top-6`` then gave SIGNOFF
PASS, but flat timing missed on them.

The lane's whole run on ``lane-7`` (release 1.0), built from the scripts of
a9b9dee, gives SIGNOFF PASS with 29 checks passed. It takes 56.2 mW on the
workload at TT,
routes 59,013 cells over 357,976 um of wire and has no judged DRC marker.
The top's whole run on ``top-7``, routed on the views of ``lane-7`` with
their wires, gives SIGNOFF PASS with 29 checks passed. It takes 478.4 mW on the workload. A
run of its timing checks alone passed electrical, parasitics, slack, corners,
clocks, constrained, exceptions and sdc. The design is signed off when both
whole runs pass and the project's own checks pass on the same layouts. That
holds for release 1.0, commit e6c9b4f: one ``make signoff RELEASE=1`` from a
clean checkout rebuilt both levels to these layouts, gave SIGNOFF PASS at
both under the release bars and passed every own check
(``runs/release.rst``). For release 1.1, one ``make signoff`` with
``--record`` from a clean checkout of commit 0a097c9 rebuilt both levels to
the layouts of ``lane-10`` and ``top-9``, gave SIGNOFF PASS at both and
passed every own check that it runs (``runs/release_1_1.rst``). One ``make
signoff RELEASE=1`` from a clean checkout of commit 6fcbb11, which holds
that record and the same design, rebuilt the same layouts and gave SIGNOFF
PASS at both under the release bars: release 1.1 is signed off at 6fcbb11.

For release 1.2, one ``make signoff`` with ``--record`` from a clean
checkout of commit 0886fa2 (run ``record-1.2``) rebuilt both levels to the
layouts of ``lane-13`` and ``top-12`` and gave SIGNOFF PASS at both, with 28
checks passed in the lane and 29 at the top. It passed every own check of
``make check-all``, the chain map included, and wrote the hand-off views, in
164 minutes (``runs/release_1_2.rst``). The lane takes 55.70 mW on the
workload at TT and the top 471.95 mW with its eight lanes. One ``make
signoff RELEASE=1`` from a clean checkout of commit e3dc71b, which holds that
record, rebuilt the same layouts and gave SIGNOFF PASS at both under the
release bars: release 1.2 is signed off at e3dc71b.

For release 1.3, one ``make signoff`` with ``--record`` from a clean
checkout of commit 5829c76 (run ``record-1.3``) rebuilt both levels to the
layouts of ``lane-13`` and ``top-13`` and gave SIGNOFF PASS at both, with 28
checks passed in the lane and 29 at the top. It passed every own check of
``make check-all``, the chain map included, and wrote the hand-off views, in
186 minutes (``runs/release_1_3.rst``). The top takes 475.04 mW with its
eight lanes. No run under the release bars has been made of release 1.3.

These points stay open:

* The register files' Liberty is typical only, so every power and IR figure
  is an estimate.
* Sign-off's DRC deck runs on a sample of windows, 48 of the lane's 238 and
  581 of the top's 2,904.
* At the top, sign-off times the lanes from their views, and only the
  project's own flat timing check times the paths across their boundary.
* Seven mutants survive every bench, as listed above: six change no output
  of the top, and one needs 65,536 results.

``signoff/pending`` holds no open row, and the runs stand in ``runs/``.

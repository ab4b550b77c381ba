Triller-DMVR interface
======================

Triller-DMVR refines the motion of one 16x16 luma subblock at 10 bits every 32
cycles of ``clk``. The top (``dmvr_top``) and the lane (``dmvr_lane``) behave
at their ports and registers as described here, and the lane's units keep to
the schedule given below. A testbench needs nothing else from the design, and
each of its numbers is given here once.

Top ports
---------

======================= ===== ===== ====== ================= =============================================
Port                    Dir   Width Edge   Clock             Use
======================= ===== ===== ====== ================= =============================================
``clk``                 in    1     west                     core clock, 0.943 ns
``win_valid``           in    1     west   ``clk``           window beat valid
``win_data``            in    512   west   ``clk``           one row of the L0 and L1 windows, sideband
``org_valid``           in    1     west   ``clk``           original beat valid
``org_data``            in    160   west   ``clk``           one row of 16 original samples
``res_valid``           out   1     east   ``clk``           result beat valid
``res_last``            out   1     east   ``clk``           marks the 17th beat
``res_data``            out   160   east   ``clk``           one prediction row, zero on the 17th beat
``res_info``            out   48    east   ``clk``           info word on the 17th beat, zero before
``rst_n``               in    1     south  asynchronous      core reset, active low
``pclk``                in    1     south                    APB clock, 10 ns
``presetn``             in    1     south  asynchronous      APB reset, active low
``psel``                in    1     south  ``pclk``          APB select
``penable``             in    1     south  ``pclk``          APB enable
``pwrite``              in    1     south  ``pclk``          APB write
``paddr``               in    12    south  ``pclk``          APB byte address
``pwdata``              in    32    south  ``pclk``          APB write data
``prdata``              out   32    south  ``pclk``          APB read data
``pready``              out   1     south  ``pclk``          APB ready
``pslverr``             out   1     south  ``pclk``          APB error
``tck``                 in    1     south                    TAP clock, 20 ns
``trst_n``              in    1     south  asynchronous      TAP reset, active low
``tms``                 in    1     south  ``tck``           TAP mode select
``tdi``                 in    1     south  ``tck``           TAP data in
``tdo``                 out   1     south  ``tck`` falling   TAP data out
``scan_en``             in    1     south                    scan shift enable
``test_mode``           in    1     south                    test mode
``scan_in``             in    16    south  ``clk`` in shift  chain inputs
``scan_out``            out   16    south  ``clk`` in shift  chain outputs
======================= ===== ===== ====== ================= =============================================

``res_last``, ``res_data`` and ``res_info`` are zero while ``res_valid`` is 0,
except before the first core reset and from edge 1 to 7 of each one.

Window beat
-----------

``win_data`` carries one row of each window. The L0 row is in bits 229:0 and
the L1 row in bits 459:230, 23 samples of 10 bits each with sample 0 (the
leftmost, at horizontal position -3 relative to the subblock's initial integer
position) in the lowest bits. Row 0 of the window is at vertical position -3.
Bits 511:460 carry the sideband on the first beat of a subblock.

========= ====== ===================================================================
Bits      Field  Meaning
========= ====== ===================================================================
463:460   fx0    fractional x phase of the initial L0 motion vector, 1/16 pel
467:464   fy0    fractional y phase of the initial L0 motion vector
471:468   fx1    fractional x phase of the initial L1 motion vector
475:472   fy1    fractional y phase of the initial L1 motion vector
476       hpel   half-pel interpolation filter index (1 selects the alternative filter)
484:477   tag    returned in ``res_info``
510:485          reserved, ignored
511       first  first-beat flag, 1 on the first beat of a subblock and 0 on the others
========= ====== ===================================================================

On beats other than the first, bits 510:460 are ignored.

Original and result rows
------------------------

``org_data`` carries one row of the original block and ``res_data`` one row
of the refined prediction. Both hold 16 samples of 10 bits in the order of the
window beat, with sample 0 (the leftmost, at horizontal position 0 of the
subblock) in bits 9:0 and sample 15 in bits 159:150. The 16 original beats and
the first 16 result beats carry rows 0 to 15 in turn, row 0 at the top of the
subblock.

Info word
---------

``res_info`` is zero on the 16 prediction beats and carries the following on
the 17th beat.

========= ============ ============================================================
Bits      Field        Meaning
========= ============ ============================================================
6:0       offset_x     refined L0 offset in x, 1/16 pel, two's complement (L1 is mirrored)
13:7      offset_y     refined L0 offset in y, 1/16 pel, two's complement
35:14     satd         SATD of the prediction against the original
43:36     tag          the sideband's tag
44        early        1 when the centre SAD ended the search (offsets are then 0)
47:45                  zero
========= ============ ============================================================

Input protocol
--------------

A subblock is 23 window beats on consecutive cycles, the first with
``first`` set, and 16 original beats on consecutive cycles starting in the
cycle of the first window beat. The first beats of two subblocks are at least
32 cycles apart. There is no back-pressure. The top checks every beat, and
it checks the window port and the original port separately, so a dealt burst
that is short on both ports counts once in ``ERR_WINDOW`` and once in
``ERR_ORIGINAL``. Cycle 0 of a burst is the cycle of its first window beat.

* A burst begins at a valid window beat with ``first`` set, and continues with
  valid beats with ``first`` clear, up to 23 beats.
* A burst that ends before 23 beats (``win_valid`` low, or a new beat with
  ``first`` set) is short. Its subblock is dropped and ``ERR_WINDOW`` counts one.
* A gap ends a burst, whether it was dealt or refused. Every later valid window
  beat with ``first`` clear is then stray until the next beat with ``first``
  set.
* A valid window beat with ``first`` clear that belongs to no burst is stray.
  It is dropped and ``ERR_WINDOW`` counts one for each such beat.
* A burst whose first beat comes fewer than 32 cycles after the first beat of
  the last dealt burst is refused. Nothing of it reaches a lane, and
  ``ERR_SPACING`` counts one. Its later window beats and its original beats are
  not counted again.
* While the port is closed (BIST, or ``CONTROL.port_enable`` at 0), a burst is
  refused and ``REFUSED`` counts one for its first beat. It is treated like a
  burst refused for spacing in every other respect. A burst that arrives
  while the port is closed counts only in ``REFUSED``, also when it is fewer
  than 32 cycles after the last dealt burst. Closing the port refuses only
  bursts whose first beat comes after it, so a dealt burst completes.
* Original beats in cycles 0 to 15 of the last dealt burst belong to it. An
  original beat missing in those cycles drops the subblock, and
  ``ERR_ORIGINAL`` counts one for the subblock.
* A valid original beat outside those cycles, but in cycles 0 to 15 of a
  later refused burst, is dropped without a count. Any other valid original
  beat is stray, and ``ERR_ORIGINAL`` counts one for each.

A dropped subblock gives no result. Every dealt burst advances the dealer,
whether it later completes or not, so subblock n of the dealt bursts goes to
lane n mod 8. A refused burst advances neither the dealer nor the reference
of the spacing rule.

Lane ports
----------

======================= ===== ===== ====== =============================================
Port                    Dir   Width Edge   Use
======================= ===== ===== ====== =============================================
``clk``                 in    1     west   core clock
``rst_n``               in    1     west   synchronous reset, active low
``win_valid``           in    1     west   window beat valid, this lane's bursts only
``win_data``            in    512   west   window beat
``org_valid``           in    1     west   original beat valid, this lane's bursts only
``org_data``            in    160   west   original beat
``bist_en``             in    1     west   macros driven by the BIST bus
``bist_op``             in    2     west   0 idle, 1 write, 2 read
``bist_addr``           in    7     west   macro word address
``bist_data``           in    1     west   background bit, written to and expected from every data bit
``scan_en``             in    1     west   scan shift enable
``test_mode``           in    1     west   test mode
``scan_in``             in    16    west   chain segment inputs
``res_valid``           out   1     east   result beat valid
``res_last``            out   1     east   17th beat
``res_data``            out   160   east   prediction row, zero when not valid and on the 17th beat
``res_info``            out   48    east   info word on the 17th beat, zero otherwise
``bist_fail``           out   12    east   sticky fail flag per macro
``scan_out``            out   16    east   chain segment outputs (tied low in RTL)
======================= ===== ===== ====== =============================================

Every lane output is zero when ``res_valid`` is 0, so the top merges the
lanes with an OR. ``bist_fail`` bits 7:0 are window macros 0 to 7 and bits
11:8 original macros 0 to 3.

The lane also checks its own bursts. If ``win_valid`` falls before 23 beats
or ``org_valid`` before 16, it drops the subblock and gives no result.

Lane memories
-------------

The window buffer is made of 8 ``fakeregfile_128x64`` macros. Macros 0 to 3
hold the L0 row in bits 229:0 of their concatenation {macro 3, macro 2, macro
1, macro 0}, and macros 4 to 7 hold the L1 row likewise. The word address is
{slot[1:0], row[4:0]}, rows 0 to 22. The four slots are used in turn, one per
accepted burst.

The original buffer is made of 4 ``fakeregfile_32x46`` macros. The row is in
bits 159:0 of {macro 3, macro 2, macro 1, macro 0}, at address {slot, row[3:0]}.
The two slots are used in turn.

Each macro's read and write ports are clocked through their own clock gate,
opened by that port's enable or by ``scan_en``. In ``test_mode`` each RAM
wrapper returns, in place of the macro's read data, the register that drives
the macro's write data, so that scan can observe the logic behind the macro.

Lane schedule
-------------

Cycle 0 is the cycle in which the first window beat is at the lane's port.
The lane registers its inputs, so window row r is written in cycle r+1 and
original row r in cycle r+1. The rest of the schedule runs from an aligned
cycle 0.

* At ``SAD_OFFSETS_PER_CYCLE`` of 2 and 3, the aligned cycle 0 is cycle 0.
* At 1, the window read port serves both the search of one subblock and the
  final filter of the one before. A free-running phase bit alternates each
  cycle. The search reads only on even-phase cycles and the final filter only
  on odd ones. A subblock that arrives on an odd phase starts its aligned
  schedule one cycle late and leaves one cycle early from the output register,
  so that the latency is the same.

The aligned schedule follows, with its constants in ``rtl/dmvr_pkg.sv``.

=========================== ======================================== =========== =========== ===========
Event                       Cycle                                    P = 1       P = 2       P = 3
=========================== ======================================== =========== =========== ===========
search start                ``SEARCH_START``                         26          26          26
pair length C               6 at P = 1, else ceil(5/P)               6           3           2
search end                  ``SEARCH_START + 40 C``                  266         146         106
refined offset valid        search end + ``REFINE_BUDGET`` (24)      290         170         130
final filter start F        refined offset + 1                       291         171         131
final filter row reads      F + 2 + 4 k, k = 0 to 22                 293-381     173-261     133-221
=========================== ======================================== =========== =========== ===========

The search of a pair (y, dy) reads window rows y+dy+3 and y+dy+4 of L0 and
y-dy+3 and y-dy+4 of L1. Passes run dy = 0 first, then -2, -1, 1, 2, with y
= 0, 2, ..., 14 in each pass. At P of 1 a pair's reads are at its cycles 0
and 2, both on even phase. At P of 2 and 3 they are at its cycles 0 and 1.
The first read of a subblock is presented in the cycle of its start pulse,
so the search drives that one read from the pulse rather than from a
register. The search needs the initial phases from its start until its last
vertical pass, aligned cycle ``SEARCH_START + 40 C - 1``.

Arithmetic
----------

The arithmetic chapter (``doc/arithmetic.rst``) defines every operation of
the lane bit-exactly, and the reference model in ``model/`` implements it. It
covers the bilinear search interpolation, the SAD on even rows, early
termination and the centre bias, the running minimum on (sum, raster index),
the parametric error surface, the 8-tap and alternative half-pel final filters
with clamped padding, the bi-prediction average and the SATD.

Register file
-------------

The APB register file is APB3 on ``pclk``. Every access completes. An
address that is not listed reads zero, ignores a write and answers with
``pslverr`` high. A write to a read-only register is ignored and answers
without ``pslverr``. Writes take effect with no wait state. A read of a
counter address holds ``pready`` low while the register file fetches a
snapshot of all counters from the ``clk`` domain through one handshake, and
then returns the addressed counter from that snapshot. The snapshot holds
every event of a beat sampled, or of an info beat that left, before the
``pclk`` edge that samples the read's setup phase, and none after the
``pclk`` edge that completes the read. At the rated clocks and outside
resets a counter read has three to six wait states. Other reads have no wait
state.

A write to ``CONTROL`` acts on first beats sampled from the fourth rising
``clk`` edge after the ``pclk`` edge that completes it. ``STATUS`` shows a
change of the port or of the BIST state to a read whose setup phase is
sampled six or more ``pclk`` cycles after it.

======= ================ ====== ============ ==========================================================
Offset  Name             Access Reset        Content
======= ================ ====== ============ ==========================================================
0x000   ID               RO     0x444D5652   block identifier
0x004   VERSION          RO     0x00010000   major and minor version
0x008   CONTROL          RW     0x00000001   bit 0 port_enable (0 closes the input port)
0x00C   STATUS           RO                  bit 0 port_open, bit 1 bist_busy, bit 2 bist_done, bit 3 bist_pass
0x010   SUBBLOCKS_IN     RO     0            counter: subblocks accepted complete
0x014   SUBBLOCKS_OUT    RO     0            counter: info beats sent
0x018   ERR_WINDOW       RO     0            counter: short window bursts and stray window beats
0x01C   ERR_ORIGINAL     RO     0            counter: short original bursts and stray original beats
0x020   ERR_SPACING      RO     0            counter: bursts refused for spacing
0x024   REFUSED          RO     0            counter: bursts refused while the port was closed
0x028   BIST_FAIL0       RO     0            fail flags of macros 0 to 31 (lane 0 bit 0 is macro 0)
0x02C   BIST_FAIL1       RO     0            fail flags of macros 32 to 63
0x030   BIST_FAIL2       RO     0            fail flags of macros 64 to 95
======= ================ ====== ============ ==========================================================

Counters are 32 bits, count in the ``clk`` domain, wrap, and are cleared
only by the core reset. Macro number 12 l + m is macro m (``bist_fail`` bit m)
of lane l.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. ``trst_n`` resets the controller directly and loads IDCODE.

=========== ====== ========== =================================================================
Instruction Code   DR length  Data register
=========== ====== ========== =================================================================
IDCODE      0b0001 32         0x1D3A0001 (the manufacturer field, bits 11:1, is left 0)
BIST_START  0b0010 1          Update-DR with 1 requests a BIST run; captures bist_busy
BIST_RESULT 0b0011 98         bit 0 done, bit 1 busy, bits 97:2 the 96 fail flags (macro 0 at bit 2)
BYPASS      0b1111 1          captures 0
=========== ====== ========== =================================================================

Every other code selects BYPASS. ``tdo`` changes on the falling edge of
``tck``. BIST_RESULT captures the fail flags as they stood when the last run
ended, and zero before any run.

BIST
----

A request leaves the TAP on the falling edge of ``tck`` in Update-DR, as the
instruction does in Update-IR, so it takes effect also while ``tck`` is
stopped low after that edge. It is synchronized into ``clk``, and a request
while a run is busy is ignored. A run takes these steps in order.

1. The input port is closed. Bursts are refused and counted in ``REFUSED``.
2. The controller waits 512 cycles, more than one fixed latency, for the lanes to drain.
3. ``bist_en`` rises, and ``bist_op`` stays idle for 16 cycles.
4. March C- runs on every macro, all lanes in parallel, one operation a cycle
   at addresses 0 to 127, as up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
   down(r1, w0); up(r0). The 32x46 macros take only the operations at
   addresses 0 to 31.
5. The controller waits for the last compare and copies the 96 fail flags.
6. ``bist_op`` stays idle for 16 cycles, ``bist_en`` falls, the lanes are
   reset synchronously, and the port reopens once they have left reset.
7. Done is set.

The input port is closed for 1,864 ``clk`` cycles. A new run clears done
when it starts.

A lane clears its fail flags in the first cycle that ``bist_en`` is high, and
sets a macro's flag when a read returns any bit that differs from the
background. ``bist_pass`` is 1 when done is set and no flag is.

Resets
------

Each clock domain has its own active-low reset, and you can assert and
release each one at any time, alone or with the others. ``rst_n`` and
``presetn`` pass through a two-stage synchronizer in their own clock before
they reach any flip-flop, on assertion as well as on release, so their clock
must run while they are low. With ``test_mode`` at 1 both synchronizers are
bypassed and the tester drives the reset directly. ``trst_n`` acts on the TAP
asynchronously and needs no clock.

============= ====== ============ ================================================= ==========================================
Reset         Clock  Minimum low  First transfer after the release                  Cleared
============= ====== ============ ================================================= ==========================================
``rst_n``     clk    16 cycles    beat sampled by rising edge 6 (4 in test mode)    lanes, input port, dealer, checker,
                                                                                    counters, BIST controller, result spine
``presetn``   pclk   8 cycles     setup phase sampled by rising edge 3 (1 in test   ``CONTROL``, APB response, counter read
                                  mode), completed at edge 4 (2) or later           request
``trst_n``    tck    1 cycle      TMS sampled by rising edge 1                      TAP controller (Test-Logic-Reset),
                                                                                    instruction (IDCODE), BIST request
============= ====== ============ ================================================= ==========================================

Edges are counted from the first rising edge of the reset's own clock after
the reset rises, which is edge 1. The count assumes that the reset rises as
an output of the same clock would, after one edge and a setup time before
the next. A release that is asynchronous to the clock can add one cycle.

No port accepts a transfer while the logic behind it is in reset. Window and
original beats are ignored while the core is in reset, the APB answers no
transfer while ``pready`` is held low, and the TAP stays in Test-Logic-Reset
whatever TMS does.

Core reset
~~~~~~~~~~

``rst_n`` clears every ``clk`` flip-flop of the top that holds state and
resets the eight lanes. The synchronized reset reaches the lanes, the input
port and the dealer through a balanced pipeline of three registers, so they
all leave reset in the same cycle. A beat sampled by edge 6 is the first that
the port accepts, and it reaches its lane after that lane has left reset.
Earlier beats are ignored and not counted. A burst whose first beat came
before edge 6 is never dealt, and its later window and original beats are
stray and counted in ``ERR_WINDOW`` and ``ERR_ORIGINAL``. After the reset the
dealer points to lane 0, the counters are zero, and the spacing rule accepts
a burst at edge 6.

The minimum length covers three cycles of the synchronizer, three of the
reset pipeline, the lanes' output registers and the two stages of the result
spine, so every result output is zero before ``rst_n`` rises. Counted from
the first rising edge after ``rst_n`` falls as edge 1, every result output is
zero from edge 8 on. Before that, a beat with ``res_valid`` at 1 is still a
correct beat of its subblock, and the other result outputs are free while
``res_valid`` is 0.

The register file and the TAP keep running. ``CONTROL`` keeps its value. A
counter read whose snapshot was taken before the core reset completes with
that snapshot, also while the core is in reset. No snapshot is taken in
reset, so a read that meets the reset first waits with ``pready`` low until
the core has left reset, and returns the counters as they stand at the
``clk`` edge on which its snapshot is taken. A BIST request from the TAP that
reaches the core while it is in reset is dropped. A BIST run in progress is
abandoned and ``bist_en`` falls. The copies of the BIST state in ``STATUS``,
``BIST_FAIL0`` to ``BIST_FAIL2`` and ``BIST_RESULT`` follow within five cycles
of their own clock and show no busy run, no done run and no fail flag.

APB reset
~~~~~~~~~

``presetn`` clears ``CONTROL`` to ``0x00000001`` and the APB response. An
input port closed by ``CONTROL`` therefore opens before the minimum length has
passed, unless a BIST run holds it closed. Counted from the first rising
``pclk`` edge after ``presetn`` falls as edge 1, a transfer can still complete
at edge 3 (edge 1 in test mode), and ``pready`` is low from edge 4 (2) until
the release. ``CONTROL`` then holds its reset value, also after a write that
completed in those edges. The counters, the dealer, the lanes, a BIST run and
the TAP are not affected. ``STATUS`` and the fail flags are copies of the
core's state that the reset does not clear.

While the register file is in reset ``pready`` is low. A transfer already in
progress is held and is answered after the release as if its setup phase had
been sampled by edge 3. A counter read in flight is abandoned, and its
handshake with the core has drained before the minimum length ends, so the
first counter read after the release takes a new snapshot.

TAP reset
~~~~~~~~~

``trst_n`` puts the TAP controller in Test-Logic-Reset and loads IDCODE into
the instruction register. It acts on the TAP flip-flops directly and is not
synchronized, so the first rising edge of ``tck`` after the release already
samples TMS (TMS at 0 moves the controller to Run-Test/Idle). The core and a
BIST run are not affected. A BIST request still on its way to the core starts
its run if the core sampled it before ``trst_n`` fell, and is lost otherwise.
A new request is taken once the previous handshake has drained, which takes
at most three ``tck`` and four ``clk`` cycles, shorter than any IR and DR scan
that can issue one.

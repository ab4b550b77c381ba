BIST on the final netlists
==========================

``make check-bist`` runs the memory BIST through the TAP on the final top
netlist with the eight lanes from the final lane netlist, all 96 macros and
all eight lanes at once. The netlists are those of runs ``top-7`` and
``lane-7``, which sign-off exported from the routed databases in a run of its
timing check alone (``build/so7/dmvr_top/layout/final.v`` and
``build/so7/dmvr_lane/layout/final.v``). The simulator runs them with the
kit's cell models in zero delay and four states, without timing, and every
bench measures and prints the delay model that its outputs show. The benches
were first developed on the netlists of ``top-6`` and ``lane-6``, where they
passed and printed the same lines as below.

Until then the check ran one clean run and one planted fault, in macro 3 of
lane 6, and compared the 98 bits of BIST_RESULT. It now runs four
simulations, each of which requests two runs or one run in traffic, reads
every fail flag through the TAP and through ``BIST_FAIL0`` to ``BIST_FAIL2``
and ``STATUS``, and watches the command bus at the pins of every lane.

Runs
----

The faults are planted in the macro models by ``+bist_faults``, one word bit
held at 0 or 1 on every read, and the Makefile lists them. The spread run
puts macro m of the lane at position m in lane m mod 8 with a bit held at 0,
and the mirror run in lane 7 - m mod 8 with a bit held at 1. Every one of the
12 macro positions and every lane therefore fails in both runs, at addresses
from 0 to the top word of each macro and at the lowest and highest data bits.

=========== ========================================= ====================================
Run         Faults                                    What must hold
=========== ========================================= ====================================
clean       none, with the plain macro models         no flag, ``bist_pass`` set
spread      12, macro m in lane m mod 8, stuck at 0   exactly the 12 flags, twice
mirror      12, macro m in lane 7 - m mod 8, at 1     exactly the 12 flags, twice
traffic     1, window macro 5 of lane 2, row 31       the entry and exit protocol below
=========== ========================================= ====================================

The traffic run sends a burst every 32 cycles from the workload vectors and
requests the run after 24 bursts. It checks that the port closes and counts
every refused burst in ``REFUSED``, that the last result of the dealt bursts
leaves before ``bist_en`` rises, at least 512 cycles after the last dealt
burst, that the lanes are reset once after ``bist_en`` falls, and that the
port deals again only after the lanes have left reset. Every result before
and after the run must equal the reference model's, at a fixed latency, and
the flag must still be set after the lane reset and the later traffic. The
fault lies in a window word that no subblock uses (row 31), so the traffic
stays clean.

On every lane and in every run the bus must show the 1,280 operations of
March C- in order, one a cycle, after 16 idle cycles with ``bist_en`` high
and before at least 16 idle cycles at the end, in step with lane 0.

Results
-------

The checks ran in one call::

    make -k check-reset-x check-bist check-scan-shift check-vt \
      SIGNOFF_OUT=build/so7 CHECKS_OUT=build/checks7

``check-bist`` passed in about 12 s of wall time, each simulation taking 2 to
4 s. Lines printed by the benches::

    lane 0: bist_en 3366 to 4694, 16 idle cycles, 1280 operations from 3382 to 4661, 0 wrong, 0 gaps, 32 idle cycles, lane reset after the run 1
    run 1: fail flags through the TAP 0x080040020010808404202101, set: 0(lane 0 macro 0) 8(lane 0 macro 8) 13(lane 1 macro 1) ...
    run 1: BIST_FAIL0 to BIST_FAIL2 0x080040020010808404202101, STATUS 0x5
    run 1: fail flags through the TAP 0x101202404808010020040080, set: 7(lane 0 macro 7) 18(lane 1 macro 6) 29(lane 2 macro 5) ...
    STATUS during the run 0x2 at 1370000
    bursts 0 to 34 dealt, 35 to 92 refused, 93 to 212 dealt
    port closed between cycles 1206 and 1238, bist_en 1734 to 3062, lanes out of reset at 3080, port open again by 3094
    last result before the run at 1488, 246 cycles before bist_en rose
    155 results, 0 wrong, latency 282 cycles, 0 changes
    REFUSED reads 58, expected 58
    after the traffic: fail flags through the TAP 0x000000000000000020000000, set: 29(lane 2 macro 5)
    delay model: zero delay, 329 output changes all at their clock edge
    PASS bist-traffic
    PASS check-bist

Each bench counts the changes at the top's outputs and checks when they fall.
The clean, spread, mirror and traffic runs saw 21, 91, 93 and 329 changes,
every one at its clock edge, so the netlists ran in zero delay.

``python3 scripts/checks/sim_records.py build/checks7`` prints this table
from the logs, so you can refresh it after a later sign-off run by giving it
the ``CHECKS_OUT`` of that run.

======== ======== ============= ================ ============ =======
Run      Faults   Flags read    March per lane   Delay model  Result
======== ======== ============= ================ ============ =======
clean    0        none          1,280 on all 8   zero delay   PASS
spread   12       12            1,280 on all 8   zero delay   PASS
mirror   12       12            1,280 on all 8   zero delay   PASS
traffic  1        1             1,280 on all 8   zero delay   PASS
======== ======== ============= ================ ============ =======

================================ =========================== ===============================
Figure                           Before                      After
================================ =========================== ===============================
planted faults                   1 (lane 6, macro 3)         25 in 3 runs, every lane and
                                                             every macro position
flags read                       TAP                         TAP, BIST_FAIL0 to 2, STATUS
command bus                      not watched                 March C- checked at all 8 lanes
BIST in mid-traffic              not run on the netlists     passes, 58 bursts refused
================================ =========================== ===============================

The same call passed ``check-reset-x``, which found no unknown control
output after reset on the RTL or on these netlists (0 of 1,076 core, 0 of 96
APB and 0 of 51 TAP samples), and ``check-vt``, which read the builds' own
DEF and counted SLVT at 9.78% of the lane's cells and 6.42% of the top's.

Each bench was seen to fail on a bad input while it was developed on
``top-6`` and ``lane-6``. The spread faults with the plain macro models,
which plant none, printed ``MISS run 1: TAP fail flags
0x000000000000000000000000, expected 0x080040020010808404202101`` and FAIL
bist. A fault in an original word that the traffic uses (lane 2, macro 9,
address 0) gave one wrong beat of 17 in six results of lane 2 and FAIL
bist-traffic.

Not checked
-----------

The simulation has no timing. The path from the fail flags of ``u_lane_6``
into ``u_bist_ctrl``, which missed flat setup by 30.7 ps on ``top-6``, meets
it with 134.6 ps to spare on ``top-7`` (record Flat timing across the lane
boundary), so that path rests on the flat timing check and not on this one.
The faults are single bits held at a value on read. Coupling and address
decoder faults, which March C- also detects, are not modelled, and neither
is a fault that appears only at speed. The runs use one request timing, with
the TAP at 50 MHz and the core at 1.06 GHz.

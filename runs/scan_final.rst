Scan on the final netlists
==========================

``make check-scan-shift`` shifts through all 16 chains of the final top
netlist with the eight lanes from the final lane netlist, at a 10 ns clock
(scan shift at 100 MHz), with ``clk`` and ``pclk`` pulsed in phase and
``test_mode`` at 1. The netlists are those of runs ``top-7`` and ``lane-7``,
which sign-off exported from the routed databases in a run of its timing
check alone (``build/so7/dmvr_top/layout/final.v`` and
``build/so7/dmvr_lane/layout/final.v``). The chain maps are the flow's own
``build/dmvr_top/chains.json`` and ``build/dmvr_lane/chains.json``, written
by the same builds. The simulator runs the netlists with the kit's cell
models in zero delay and four states, without timing. The bench was first
developed on the netlists of ``top-6`` and ``lane-6``, where it passed.

Until then the check shifted one random pattern and compared 64 bits at the
end of each chain. It now traces every chain in the two netlists, from each
``scan_out`` back through the lane segments to its ``scan_in``, and holds
the order of flops, lockup latches and lane segments to the chain maps before
it simulates. It then compares every bit at ``scan_out`` and at the output
of every one of the 147 lockup latches, in every cycle in which the value is
known.

Patterns
--------

Each chain gets, in one continuous shift of 28,377 cycles:

* a flush of 0011, longer than the longest chain,
* a walking one, a single 1 in zeros, which must leave each latch and the
  chain's ``scan_out`` in exactly the cycle that its position gives,
* random bits that fill the chain, then one capture edge with ``scan_en`` at
  0, then random bits that shift the captured values out.

The capture is predicted from the netlists and the filled chains, for the
flops whose result follows from what was shifted in. A flop whose clock
passes a clock gate whose enable is a buffered copy of a chain flop at 0
holds its shifted value (6,114 flops in this run). A flop with a clock
through buffers only, or through a gate that is open, takes its data input.
That input is predicted where buffers and inverters alone connect it to
another chain flop (5,600, mostly the input spine's branches, which copy the
input port's registers, and lane registers that copy the flop before them),
to a top input (672, the input port's registers, which take ``win_data`` and
``org_data`` as the bench drives them) or to a tie cell (112). Every other
flop, 100,744 of 113,242, is not compared after the capture.

Results
-------

The check ran in one call, with the default chain maps and no map given by
hand::

    make -k check-reset-x check-bist check-scan-shift check-vt \
      SIGNOFF_OUT=build/so7 CHECKS_OUT=build/checks7

``check-scan-shift`` passed in about 13 s of wall time, 6 s of it the
simulation. Lines from the run::

    check-scan-shift: the lane netlist's chains match build/dmvr_lane/chains.json
    check-scan-shift: the top netlist's chains match build/dmvr_top/chains.json
    check-scan-shift: 16 chains of 7077 to 7078 flops (0.01% apart), 113242 in all, 147 lockup latches
    check-scan-shift: capture predicted for 12498 flops (6114 held by a closed clock gate, 5600 copy a flop, 672 an input, 112 a constant), 100744 not predicted
    shifting 16 chains for 28377 cycles at a 10 ns clock, 147 lockup latches probed
    chain 7: 7078 flops, flush 0/7094, walking one 0/7102, load 0/9, captured 0/1964, unload 0/16, latches 0/198353
    delay model: zero delay, 24813 output changes all at their clock edge
    PASS scan-shift
    PASS check-scan-shift

The bench counted 24,813 changes at the top's outputs, every one at its
clock edge, so the netlists ran in zero delay.

``python3 scripts/checks/sim_records.py build/checks7`` prints this table
from the logs, so you can refresh it after a later sign-off run by giving it
the ``CHECKS_OUT`` of that run. Each entry is wrong bits of compared bits at
``scan_out``, and the last column counts the samples at the chain's latches.

===== ====== ============ ============ ============ ===============
Chain Flops  Flush        Walking one  Captured     Latch samples
===== ====== ============ ============ ============ ===============
0     7078   0 of 7094    0 of 7102    0 of 87      0 of 217517
1     7078   0 of 7094    0 of 7102    0 of 1162    0 of 195219
2     7078   0 of 7094    0 of 7102    0 of 774     0 of 193707
3     7078   0 of 7094    0 of 7102    0 of 866     0 of 194103
4     7078   0 of 7094    0 of 7102    0 of 343     0 of 218563
5     7078   0 of 7094    0 of 7102    0 of 451     0 of 220231
6     7078   0 of 7094    0 of 7102    0 of 1336    0 of 195827
7     7078   0 of 7094    0 of 7102    0 of 1964    0 of 198353
8     7078   0 of 7094    0 of 7102    0 of 1602    0 of 197323
9     7078   0 of 7094    0 of 7102    0 of 366     0 of 191835
10    7077   0 of 7094    0 of 7102    0 of 421     0 of 192096
11    7077   0 of 7094    0 of 7102    0 of 813     0 of 193392
12    7077   0 of 7094    0 of 7102    0 of 944     0 of 194139
13    7077   0 of 7094    0 of 7102    0 of 884     0 of 194175
14    7077   0 of 7094    0 of 7102    0 of 485     0 of 190908
15    7077   0 of 7094    0 of 7102    0 of 0       0 of 188703
===== ====== ============ ============ ============ ===============

================================ =========================== ===============================
Figure                           Before                      After
================================ =========================== ===============================
bits compared at scan_out        64 a chain                  about 15,000 a chain
latch outputs compared           none                        all 147, every cycle
chain order                      lengths from the map        traced in the netlists and held
                                                             to the maps
capture                          none                        one edge, 12,498 flops predicted
================================ =========================== ===============================

The first version of the prediction added the count of inverters on a data
path rather than its parity, which spilled into the next chain's bit and
gave 11 of 4,810 captured bits wrong. It was fixed in the script before
the runs recorded here.

The check was seen to fail on bad inputs while it was developed on ``top-6``
and ``lane-6``. ``+flip_chain=5 +flip_cycle=7102`` drops chain 5's walking
one, and the bench printed ``MISS chain 5 cycle 7125: latch scan_lockup_7 is
1, expected 0``, a wrong bit at each of the chain's ten latches and at
``scan_out`` in cycle 14180, and FAIL scan-shift. Given the lane map of
``lane-7`` with the netlist of ``lane-6``, the script printed ``the netlist
does not match the chain map build/dmvr_lane/chains.json: lane chain 0
element 3`` and FAIL check-scan-shift.

Not checked
-----------

The simulation has no timing, so shift hold across the lanes rests on
sign-off's shift mode. Chain 15 has no predicted capture, because all its
flops sit behind logic, or behind clock gates whose enable the script does
not evaluate. The capture is predicted for 11% of the flops, at one edge and
one set of input values. The default maps are those in ``build/``, so a
netlist from another build fails against them until ``CHAIN_MAP`` and
``LANE_CHAIN_MAP`` name that build's maps.

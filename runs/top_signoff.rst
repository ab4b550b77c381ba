Top sign-off
============

The top's whole sign-off reads the routed top with the lanes as hardened
blocks: their LEF, their three timing views and their GDS. Each lane counts
in power with the figure of its own run, and its timing comes from its views,
so the own flat timing check covers paths across the boundary.

First whole run, on ``top-5``
-----------------------------

The first whole run, ``signoff run signoff/dmvr_top.toml -j 4``, read the
routed top of run ``top-5`` on the views and GDS of ``lane-5``, with the
constraints of f1d71a7 and the configuration of 037912b. It took 2 hours
(7,284 s), most of it in the DRC deck on 568 of the die's 2,838 windows of
10 um. It passed 27 checks and failed three::

    FAIL  structure    6 of 7 items passed, 68 s
            fail listed: 26 [[allow]] names that match no finding: unread_input win_data[485], ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail dmvr_lane: build/signoff/dmvr_lane/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s

The top passes the reserved window bits on to the lanes, so only the lane
leaves them unread, and the top's allowance for them matched nothing. It was
taken out of the top's configuration (037912b, which the run already had in
every other respect). The lane had not passed a whole run on its GDS, and no
figures had been recorded.

The RTL and equivalence checks passed once the lanes' scan inputs were held
at 0 in the proofs: the RTL ties them low, stitching drives them from the
top's chains, and with scan_en at 0 no lane reads them, which the lane's own
proof shows with those inputs left free. An earlier try that named the lane
pins among the rewired ports failed, since that list takes only ports.

============================== =========================================================
Figure                         ``top-5``, whole run
============================== =========================================================
worst setup slack              0 ps, in func, capture and bist at SS and TT, at a lockup
                               latch that borrows time (the latch's D)
worst hold slack               +9.0 ps, FF
shift setup and hold           +736.7 ps and +26.4 ps, SS
port skew, core clock          33.8 ps at SS (at most 47.2)
clock slew at the registers    44.4 ps at TT (at most 60)
static IR drop                 1.31% VDD at u_lane_1, 1.42% VSS at u_lane_4 (at most 2%)
power                          479.2 mW on the workload at TT, 451.3 mW of it the lanes'
DRC                            0 judged markers; 516,900 in 16 rules that stock blocks break
lvs, antenna, routing          pass (antenna: the kit has no rules)
============================== =========================================================

Not run: flat timing across the boundary, which is the project's own check.

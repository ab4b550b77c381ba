Lane minimum input delay
========================

Runs ``inhold-lane`` and ``inhold-top`` rebuilt both levels from a clean
build folder with the lane's inputs at a minimum delay of 25 ps (commit
05bf3b0), against release 1.0 (``lane-7`` and ``top-7``, rebuilt
unchanged as ``closure-2``). The RTL, the outline, the testbench and the
scan stitching are those of release 1.0.

Cause
-----

The lane's minimum input delay was 0, counted from the early clock arrival
at its register nearest the mean, while its check times the capturing
register late with no common path. Every input was then padded as if it
could change at that edge. The added-cells report of release 1.0 counts
1,038 hold buffers behind the lane's input ports, 915 of them on
``win_data``. The endpoint trace in Lane cell growth after placement counts
1,040 buffers that pad register inputs from ports, by another rule, and
gives the worst input bit before hold repair as 244.3 ps against 284.2 ps
at SS.

Derivation
----------

Flat timing of release 1.0 was compared with the lane's own timing at each
of the 5,416 loads of the eight lanes' input pins, in every mode at FF and
SS. The difference of the two hold slacks is the minimum input delay that
the top delivers. It is at least 33.7 ps at FF and 83.2 ps at SS. The worst
bit is ``win_data[233]`` of ``u_lane_2``::

    flat   344.01  u_input_spine.branch_win_data[1257]$_DFF_P_/CLK (early)
           382.77  v u_lane_2/input3433/A
           381.29  ^ u_lane_2/u_input.row_l1[3]$_DFF_P_/CLK (late)
            -8.46    clock reconvergence pessimism
            67.94    slack (MET)
    alone  127.51  ^ u_final.u_vfilter_l0.pair_12[3][6]$_DFF_P_/CLK (budget point, early)
           150.77  ^ u_input.row_l1[3]$_DFF_P_/CLK (late)
            34.23    slack (MET)

Timing constraints (section Lane port budgets) splits the 33.7 ps into
its terms and gives the figures for each group of inputs. The lane takes
25 ps, which leaves 8.7 ps for changes of its own layout.

Fix
---

``constraints/dmvr_lane/ports.sdc`` sets a minimum input delay of 25 ps in
every mode, and ``signoff/dmvr_lane.toml`` caps the minimum at 2.7% of the
core period and 0.26% of the shift period. The flow, the top's constraints
and the top's hold repair are unchanged. ``make added-cells`` now also
lists the hold buffers behind each input port (commit 9564f48).

Results
-------

=================================================== ================= =================
Figure                                              release 1.0       ``inhold-*``
=================================================== ================= =================
lane hold buffers behind input ports                1,038             437
lane hold buffers in all                            6,883             6,311
lane cells routed                                   59,013            58,492
lane utilization routed                             57.8%             57.6%
lane setup, sign-off, every mode (SS)               +42.1 ps          +43.1 ps
lane hold, sign-off, every mode (FF)                +7.7 ps           +8.4 ps
top hold buffers in front of a lane pin             2                 0
top cells routed                                    50,200            51,219
top setup, sign-off (SS)                            0.0 ps (latch)    0.0 ps (latch)
top hold, sign-off, every mode (FF)                 +7.9 ps           +8.3 ps
flat setup at SS                                    0.0 ps (latch)    0.0 ps (latch)
flat setup past the latches at SS                   +42.2 ps          +43.1 ps
flat hold at FF, every mode                         +7.7 ps           +8.3 ps
flat hold at the lanes' edges at FF                 +45.6 ps          +29.1 ps
least delivered minimum input delay at FF           33.7 ps           36.3 ps
cells of eight lanes and the top                    522,304           519,155
=================================================== ================= =================

Hold buffer counts come from ``make added-cells`` on the stage databases
(release 1.0's were read in place, with the report written elsewhere).
Sign-off figures come from ``signoff run ... --only parasitics,slack``
at each level, and flat figures from ``make check-flat-timing``, which
passes in all four modes at SS and FF. The release figures are those of
``closure-2``. The first slack run of the top lost its ``func`` session at
SS to the machine running out of memory, which failed the check, so the
whole slack run of the top was repeated in a folder of its own. Its
netlist and parasitics equal those of the first run but for the date line,
and flat timing read the first run's. Sign-off's sdc check passed on the
lane with the new budget and its caps (38 of 38 items).

601 hold buffers left the lane's inputs. In all, the functional hold
buffers fell by 597 and the shift ones rose by 27. The 413 that stay on
``win_data`` pad input registers whose own check still charges the skew
from the budget point, the flip-flop's hold, the 8 ps of uncertainty and
the flow's 10 ps hold margin, at both corners. The flat hold at the lanes'
edges fell from +45.6 to +29.1 ps, still above the worst hold of the design
(+8.3 ps, a scan hop inside the input spine). The top needed no hold buffer
at the boundary, because its hold repair, which times the lanes from their
views, found every lane pin above its margin. On ``win_data[3]`` of
``u_lane_2``, the worst delivered bit of the rebuild, the flat netlist
gives a hold slack of +30.95 ps and the views +31.43 ps.

The top grew by 1,019 cells. Its synthesis is unchanged, and 1,161 of the
new cells appear at placement, where the design repair found 4,033 long
wires in place of 3,023 and inserted 5,213 buffers in place of 4,086. The
top's placement is timing-driven on the lanes' views, which changed with
the lane's input paths. The eight lanes lose 4,168 cells between them, so
the chip has 3,149 fewer.

What was not run
----------------

No whole sign-off run was made at either level. Only the parasitics and
slack checks ran at both levels, and the sdc check at the lane. DRC, LVS,
power, IR drop, equivalence, the RTL, structure, clocks and electrical
checks and the gate-level benches are unchecked on these layouts, and so
are the own checks other than flat timing (scan shift, BIST, four-state
reset, clock slew, Vt share, summed IR). The TT corner entered only through
sign-off's slack check. The comparison of flat and lane timing ran in
analysis sessions that are not part of the flow. Why the top's placement
repair found a third more long wires was not traced. The top's hold repair
was not seen to pad a lane pin, because no pin needed it.

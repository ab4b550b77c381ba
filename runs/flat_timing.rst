Flat timing across the lane boundary
====================================

Runs ``top-6`` on ``lane-6`` (before) and ``top-7`` on ``lane-7`` (after).
The trace sessions used ``scripts/checks/trace_boundary.tcl`` in ``func``,
once with both netlists flat and their parasitics, and once with the lanes
as their timing views, as sign-off times the top.

Symptom
-------

On ``top-6`` the project's flat timing check missed where sign-off passed.

::

  FLAT setup -0.0307 u_lane_6/u_bist.bist_fail[0]$_DFF_P_/QN -> u_bist_ctrl.pair_fail[3][0]$_DFF_P_/D
  FLAT hold -0.0107 u_input_spine.branch_win_data[780]$_DFF_P_/QN -> u_lane_5/u_input.row_l1[38]$_DFF_P_/D

Trace
-----

The two paths were reported side by side, term by term. The top's clock
tree, the top's data path, the 5% derates and the common-path credit
(6.74 ps at FF, 12.24 ps at SS) were equal in both sessions. The lane's
side differed.

============================================== ============ ============ ==========
Term, ``top-6`` on ``lane-6``                  Flat         Views        Difference
============================================== ============ ============ ==========
SS setup: load on the leaf that drives ``clk``  12.31 fF     2.43 fF
SS setup: arrival at the lane's ``clk``         361.2 ps     339.7 ps     21.5 ps
SS setup: ``clk`` to ``bist_fail[0]``           544.8 ps     301.5 ps     243.3 ps
SS setup: slack                                 -30.7 ps     +235.1 ps    265.8 ps
FF hold: load on the leaf that drives ``clk``   11.66 fF     1.78 fF
FF hold: arrival at the lane's ``clk``          237.8 ps     225.4 ps     12.4 ps
FF hold: lane's hold at ``win_data[268]``       89.5 ps      47.8 ps      41.7 ps
FF hold: slack                                  -10.7 ps     +43.4 ps     54.1 ps
============================================== ============ ============ ==========

The flat hold figure at the pin is the lane's clock latency to
``row_l1[38]`` (141.8 ps) less its data path from the pin (58.8 ps, three
hold buffers) plus the flip-flop's hold (6.5 ps). In the views, the clock
to output arc of ``bist_fail[0]`` (301.5 ps) equals the flip-flop's clock
to output and the data path with their pin loads only, and the clock pin
showed 1.2 fF where the lane's clock net has 10.5 fF.

Cause
-----

The view step extracted the routed wires but never gave them to the timer.
The layout tool's extraction writes its result only to SPEF, so the timing
model was built on pin loads alone, without the wires of the lane's clock
tree or of any path. Every arc came out short. A second session that only
changed the port budgets from the mean register arrival to the clock edge
gave the same view, so the budgets were not involved.

Fix
---

``flow/views.tcl`` writes the extracted SPEF and reads it back before
``write_timing_model`` (commit c5a237d). The views are now rebuilt when the
lane's constraints change. The top was routed again on the new views as
``top-7``, and its repair then saw the real boundary paths.

After
-----

=================================================== ============ ============
Path, ``top-7`` on ``lane-7``                       Flat         Views
=================================================== ============ ============
SS setup ``bist_fail[0]`` to ``pair_fail[3][0]``    +134.6 ps    +132.8 ps
FF hold ``branch_win_data[780]`` to ``row_l1[38]``  +100.3 ps    +102.2 ps
=================================================== ============ ============

The views and the flat netlist now agree within 2 ps. With the real lane
latency the BIST fail flags meet the core period with 134.6 ps to spare, so
they take neither a register stage nor a multicycle exception.

``make check-flat-timing`` on the final netlists and sign-off's parasitics
of ``top-7`` and ``lane-7`` passes in all four modes at SS and FF, with the
same uncertainty and 5% derates as sign-off.

=========== ========================= ========================= ===================== =====================
Mode        Setup SS                  Setup past latches SS     Hold FF               Hold TNS
=========== ========================= ========================= ===================== =====================
func        0.0 ps (lockup latch)     +42.2 ps                  +7.7 ps               0
shift       +739.6 ps                 +739.6 ps                 +7.7 ps               0
capture     0.0 ps (lockup latch)     +42.2 ps                  +7.7 ps               0
bist        0.0 ps (lockup latch)     +42.2 ps                  +7.7 ps               0
=========== ========================= ========================= ===================== =====================

The worst setup in ``func`` ends at ``scan_lockup_18``, a latch that borrows
time. Past the latches it ends inside ``u_lane_0``'s final filter. The worst
hold (+7.7 ps) lies inside ``u_lane_2``'s error surface, on a scan hop.
Worst slack at each lane's edge, over both directions, at SS for setup and
FF for hold in ``func``:

====== ============ ===========
Lane   Edge setup   Edge hold
====== ============ ===========
0      +105.1 ps    +71.3 ps
1      +92.3 ps     +58.5 ps
2      +178.7 ps    +55.8 ps
3      +74.3 ps     +89.8 ps
4      +172.3 ps    +45.6 ps
5      +152.5 ps    +51.4 ps
6      +134.5 ps    +57.8 ps
7      +111.4 ps    +93.0 ps
====== ============ ===========

``make check-clock-slew`` passed on the same netlists in every mode. The
worst clock pin at SS is at 62.8 ps in the top (``u_input_port``) and at
55.3 ps in the lane, against the 75 ps limit.

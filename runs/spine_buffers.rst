Spine buffering of the top
==========================

Release 1.0's top (run ``top-7``) carries about 25,900 generic buffers on
its spine nets, where the specification's pitch predicts 8,040 repeaters
(``runs/top_growth.rst``, specification section Spine repeaters). Two causes
were taken on in turn, each judged at global routing beside ``top-7`` and
then routed: repair's cures against crosstalk, and the buffers that timed
global placement and repair put on the spines in place of planned
repeaters. Every run below starts from the same synthesis, floorplan,
global placement and chains as ``top-7`` (its ``5_1_stitch.odb`` is equal),
on the lane of release 1.0, whose routed DEF and timing views were rebuilt
byte for byte equal in ``build/dmvr_lane``.

Runs
----

* ``topbuf-1``: repair's crosstalk cures turned off from detailed placement
  on (``tools/layout_dmvr_top.tcl``). Global routing then inserted 1,687
  buffers, not 15,657. Routed in ``build/dmvr_top``.
* ``topbuf-2``: spine repeaters of the first form, one pitch along every
  run longer than 1.5 pitches and none at the driver, on ``topbuf-1``. It
  placed only 844 repeaters, and repair added 6,453 buffers for 1,919 slews
  and 328 loads on the runs that the weak drivers were left with
  (``5_2_detail`` at -92.6 ps). Judged at detailed placement and dropped.
* ``topbuf-3``: a repeater beside every driver whose run exceeds half a
  pitch, then one every pitch while more than 1.25 pitches remain
  (``flow/dmvr_top/spine_buffers.tcl``). Built in ``build/spine/dmvr_top``
  to global routing, then in ``build/dmvr_top`` to GDS.
* ``topbuf-4``: ``topbuf-3`` with 15% of every slew limit kept in hand by
  repair on the global routes (``ROUTE_SLEW_MARGIN``), after sign-off found
  slews over the limit on ``topbuf-3``. Built in ``build/spine/dmvr_top``
  and then in ``build/dmvr_top``.
* ``topbuf-3f``: ``topbuf-3`` with the repeaters held at their size and
  place. Setup repair of the clock tree stage then added 5,387 rebuffers
  (1,125 um2) around them. Judged at global routing and dropped.

Power below is vectorless, at SS with an input activity of 0.1 on the
global routes, from a scratch session that reads each ``7_1_groute.odb``.
It counts the top's own cells, since the lanes' views carry no power, and
only compares the runs.

============================ ========= ========= ========= ========= =========
Figure at global routing     top-7     topbuf-1  topbuf-3  topbuf-4  topbuf-3f
============================ ========= ========= ========= ========= =========
cells                        50,200    34,046    31,726    28,909    34,669
cell area (um2)              5,953.3   4,836.5   4,700.5   4,696.3   6,499.8
spine repeaters              0         0         6,016     6,016     6,043
slew and load buffers        19,674    4,834     5,801     2,993     2,523
setup rebuffers              9,040     9,164     873       873       5,387
hold buffers                 6,759     5,322     4,294     4,285     5,959
setup (ps)                   0.0       0.0       0.0       0.0       0.0
hold (ps)                    +10.0     +10.0     +10.0     +10.0     +10.2
overflow                     0         0         0         0         0
top power, vectorless (mW)   33.1      29.9      29.4      29.5
============================ ========= ========= ========= ========= =========

Setup is 0.0 ps at a lockup latch that borrows time in every run. No run
left overflow. On ``top-7`` the incremental route after repair started
from an overflow of 91,654 and warned that 4% of the die asked for more
than detailed routing can fill, and on ``topbuf-3`` it started from 5,577
with no such warning. The total global wire fell from 1,602,996 to
1,562,031 um.

Routed figures, from the flow's reports in the functional mode (setup at
SS, hold at SS and FF on the extracted wires):

========================== ============ ============ ============ ============
Figure                     top-7        topbuf-1     topbuf-3     topbuf-4
========================== ============ ============ ============ ============
routed cells               50,200       34,046       32,649       29,914
utilization                65.6%        65.2%        65.1%        65.1%
SLVT share                 6.4%         4.5%         4.3%         4.4%
setup (ps)                 0.0          0.0          0.0          0.0
hold after routing (ps)    +8.4         +9.7         +5.7         +6.8
hold after ECO (ps)        +8.4         +9.7         +13.4        +13.1
ECO hold buffers           0            0            923          1,005
router violations          0            0            0            0
detailed routing time      674 s        60 s         138 s
========================== ============ ============ ============ ============

``top-7`` and ``topbuf-1`` were routed with the ECO stage's aim at 0 ps,
which found nothing to repair.

Detailed routing of ``topbuf-3`` left +5.7 ps of hold on scan hops into the
branch registers, for example ``u_bist_ctrl.pair_fail[3][10]`` into
``u_input_spine.branch_win_data[748]``::

    311.3  311.3   clock network delay (propagated)
     32.1  343.4 v u_bist_ctrl.pair_fail[3][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    355.9  355.9   clock network delay (propagated)
    -33.3  330.6   clock reconvergence pessimism
             5.7   slack (MET)

The top's ECO stage now aims at 9 ps of hold. Its first round added 923
hold buffers, routed 1,829 nets again with no router violation and met
+13.4 ps in every mode, and its second round found nothing.

Repeaters against the plan
--------------------------

============================== ========== ============ ============== ==============
Run                            Plan       Repeaters    Generic,       Generic,
                                                       ``topbuf-3``   ``topbuf-4``
============================== ========== ============ ============== ==============
input register to branches     2,688      1,675        2,509          1,463
branch register into lanes     2,688      2,688        2,172          816
lane pin to pair register      984        854          348            2
pair register to east edge     1,680      799          210            187
all spines                     8,040      6,016        5,239          2,468
============================== ========== ============ ============== ==============

The repeaters stay within the plan's count. The placer puts the branch
registers at a median of 263 and 440 um and the pair registers between
329 and 416 um, near the horizontal spine rather than beside the channels,
which shortens the first and last runs. Repair then sizes the repeaters
for slack and area, and on ``topbuf-3`` 4,242 of the 6,016 end as BUFx2 and
111 at BUFx10 or larger. The last two columns count the slew and load
buffers that repair adds on the same nets, in detailed placement and on the
global routes, mostly where the downsized repeaters and the synthesized
inverters keep too little margin to their slew and load limits. Holding the repeaters at
BUFx12 (``topbuf-3f``) made this worse, because setup repair then
rebuffered around them. Together the spine nets carry 11,255 cells on
``topbuf-3``, not 25,900. On ``topbuf-4``, whose repair on the global routes
keeps 15% of the slew limits in hand, 3,254 repeaters stay at BUFx6f or
larger and the spine nets carry 8,484 cells.

Sign-off
--------

``signoff run signoff/dmvr_top.toml --only
placement,routing,parasitics,slack,clocks,electrical -j 2 --out
build/so_top`` ran on the final layout of ``topbuf-3``. Placement passed.
The machine ran out of memory twice while other sign-off runs shared it: the
routing check lost the session that resolves one corner-spacing marker on
M2 (at 24.5, 290.9 um, on the net behind ``u_input_port.beat_org_data[18]``),
and the timing checks lost the session of ``capture`` at SS, so sign-off
judged routing, parasitics, slack, clocks and electrical as errors. A second
run of the routing check alone (``build/so_top_routing``) is recorded below
where it ended. The other eleven timing sessions wrote their reports, and
their worst paths read:

============== ============ ========================== ========= ====================================
Mode, corner   Setup at a   Setup past the latches     Hold      Worst hold end
               latch (ps)   (ps)                       (ps)
============== ============ ========================== ========= ====================================
func SS        0.0          +89.4 at ``u_lane_3``      +32.5     a BIST state synchronizer
func FF        +90.7        +328.3 at ``res_valid``    +13.3     scan hop into ``branch_win_data``
func TT        +7.8         +277.8                     +20.2
shift SS       +4,402.6     +721.1 at ``scan_out``     +32.5
shift FF       +4,619.2     +842.2                     +13.3
shift TT       +4,536.3     +798.6                     +20.2
============== ============ ========================== ========= ====================================

``capture`` at FF and TT and ``bist`` at all three corners read exactly as
``func``.

Against release 1.0's whole run (``top-7``), hold at FF rises from +7.9 to
+13.3 ps and setup past the latches at SS from +72.1 to +89.4 ps, with the
latches at 0 ps in both. ``capture`` at SS was not timed.

The electrical reports fail. At SS seven pins exceed the cells' slew limit
of 320 ps, the worst ``u_lane_0/win_data[93]`` at 339.4 ps, all on long
spine runs whose repeaters repair sized down to BUFx2 (for example
``spine_repeater14303/A`` at 322.4 ps). Release 1.0 had none. The flow's own
extraction shows the same pins, which the ECO stage does not look at,
because it repairs only setup and hold.

``signoff run signoff/dmvr_top.toml --only slack,electrical -j 2 --out
build/so_top4`` then ran on ``topbuf-4`` and was stopped, to end on time,
with eleven of its twelve sessions written (``bist`` at FF missing), so
sign-off gave no verdict. Their reports read 0 ps at a lockup latch and
+128.9 ps past the latches at SS (at ``u_input_spine.branch_win_data[472]``),
+13.0 ps of hold at FF and +32.5 ps at SS, with ``capture`` and ``bist``
equal to ``func`` wherever both were timed. One pin still exceeds the slew
limit at SS in ``func``, ``shift``, ``capture`` and ``bist``: the input of
``u_result_merge.pair_info[1][46]`` at 321.5 ps against 320 ps.

The power check (``--only power``) was started and stopped after ten
minutes, when the machine ran out of memory, so the workload power of this
layout is not known. The vectorless figures above only compare the runs.


What failed or was not checked
------------------------------

* Sourcing the crosstalk setting from the floorplan on made scan stitching
  stop (``tools/README.rst``), so it starts at detailed placement.
* The sign-off parts of ``topbuf-1`` were stopped after placement passed,
  to leave memory for ``topbuf-3``. Only ``topbuf-3`` was timed by sign-off.
* The spine nets are not held to M4 and above, so their layers are the
  router's choice, and the pitch was derived for M4 to M7.
* The buffers that global placement puts off the spines (scan enable,
  BIST, control strip) and the port and scan-hop hold buffers were left as
  they are.
* ``topbuf-4``'s sign-off run timed eleven of twelve sessions and judged
  nothing, and its routing, parasitics and clocks checks were not run. Its
  slew reports leave one pin 1.5 ps over 320 ps at SS. On the flow's own
  extraction three data pins exceed the limit by 1 to 4 ps (``hold25554/Y``
  at 323.9 ps, ``spine_repeater15163/A`` and
  ``u_result_merge.pair_info[1][46]``), against nine pins up to 28 ps on
  ``topbuf-3``. The first is a hold buffer that the ECO stage added after
  the slew repair, so that stage should also repair slew.
* A scratch timing session on the flow's extraction also reads clock pins
  up to 86 ps against the 75 ps clock-path limit on ``topbuf-3`` and
  ``topbuf-4``, and up to 77.6 ps on ``top-7``, where sign-off read none
  over the limit. Sign-off's slew reports of ``topbuf-3``'s eleven
  sessions list no clock pin, and ``make check-clock-slew`` was not run.
* DRC, LVS, IR drop and the project's own checks (flat timing, clock slew,
  scan and BIST simulation) were not run on ``topbuf-3`` or ``topbuf-4``.

Lane scan order by clock gate
=============================

Release 1.0 stitched each of the lane's 16 bands from west to east by
location alone. A band then crossed from one clock gate to another about 310
times, and each such hop needed hold buffers in shift, because its launch
and capture clocks part high in the tree. Of the 7,773 cells that the clock
tree and repair added to run ``lane-7``, 4,997 were shift hold buffers
(``runs/lane_growth.rst``). Run ``lane-8`` stitches each band gate by gate,
keeps the tree builder from padding the tree, and buffers the long scan
hops. It was built with ``make final gds`` in ``build/dmvr_lane`` of its own
checkout, at four threads, in about two minutes.

Order
-----

The bands are cut as before, 843 or 844 flops from south to north. Within a
band the flops are grouped by the clock gate behind their clock pin, with the
ungated flops as one more group, and the groups are taken in order of their
mean x from the west. Each group runs nearest flop first from where the last
one ended, starting at the band's ``scan_in`` pin, and every run of flops
whose reversal shortens the group's path is then reversed, with the group's
first and last flop kept in place. The 16 bands hold 5 to 42 groups each and
cross from group to group 299 times in all, against 5,017 hops across gates
in ``lane-7``.

The trial ``growth-gate`` ran each group as a serpentine and gave 35,859 um
of scan wire from flop to flop. The nearest-flop order alone gave 27,013 um
in a scratch model of the same bands, and the reversals bring it to
24,578 um in ``lane-8``, against 21,246 um in ``lane-7``. Most of
the rest lies in a few long hops between groups, because a gate's flops can
spread over much of the band. The ungated group spans x = 50 to 158 um in
several bands.

Clock tree
----------

The trial ``growth-gate`` was repeated on a copy of the scripts with its
serpentine order, in a scratch folder. It gave the same scan wire, the same
-58.6 ps at detailed placement and the same 914 clock buffers (731 leaves,
latency 302.9 to 310.2 ps) as the record, against 668 (600 leaves, 262.5 to
276.5 ps) in ``lane-7``.

The scan connections themselves were ruled out first. With every scan input
disconnected before the tree was built, the trial's placement still gave 914
buffers and that of ``lane-7`` 668, and paths into the scan inputs made
false changed nothing either. Detailed placement moved 761 flops of the trial
against ``lane-7``, by 1,382 um in all, because it legalizes the few repair
buffers of the new stitching among them. Small moves of that kind alone
reproduce the jump. Flops of ``lane-7``'s own placement were moved by up to
two sites, placement was legalized, and the tree was built again with the
committed settings:

============= ====== ====== ====== ====== ====== ======
Moves, seed   1      2      3      4      5      6
============= ====== ====== ====== ====== ====== ======
none          668
one flop             668    668    668    849    668
five flops    965    613    934    668    944    668
============= ====== ====== ====== ====== ====== ======

The trees of 850 to 970 buffers are up to two levels deeper, reach the
registers about 30 ps later and have 6 to 11 ps of skew. With a skew limit
of 30 ps or more, the tree builder keeps a tree of 21 to 25 ps of skew with
about 490 to 570 buffers. At 25 ps it balances further by padding the faster
branches, and how far it pads depends on which branch comes out slowest,
which a move of a few flops changes. Release 1.0's 668 buffers were a good
draw of that choice, and the trial's 914 a poor one.

====================== ======= ======= ======= ======= =======
Placement              25 ps   28 ps   30 ps   32 ps   40 ps
====================== ======= ======= ======= ======= =======
``lane-7``             668                             492
five moves, seed 1     965     965     492     492     492
five moves, seed 2     613                     494     494
five moves, seed 3     934     934     492     492     492
five moves, seed 5     944     492     492     492     492
trial                  914                             534
``gate-stitch``        946     573     573     573     573
====================== ======= ======= ======= ======= =======

``CLOCK_MAX_SKEW`` is therefore 32 in ``flow/dmvr_lane.mk``, and the top
keeps 25. The tree of ``lane-8`` has 545 buffers and 21.0 ps of skew by the
tree builder's estimate. The first trial of the new order at 25 ps, run
``gate-stitch`` (through global routing), had 946 buffers and 55,423 cells
there. ``HOLD_MARGIN`` stays at 10 ps.

Scan wire on the functional nets
--------------------------------

The scan input hangs on the flop's QN net, which also carries its functional
loads. In the trial the hop out of
``u_search.g_shared_filter.g_tap[0].vertical_near_l1`` ran 77 um, from
(10, 8) to ``u_final.u_vfilter_l1.pair_12[0][5]`` at (85, 10). The SDFHx1
drove 15.2 fF with a slew of 196 ps, and the path into
``u_search.search_l1[8]`` missed by 58.6 ps at placement::

     2   15.2  196.2  134.2  134.2 ^ u_search.g_shared_filter.g_tap[0].vertical_near_l1$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    11   12.5   95.7   52.3  186.5 v u_search._16107_/Y (INVx2_ASAP7_75t_SL)
                            -58.6   slack (VIOLATED)

The order removes most such hops, but not all. Every hop longer than
``SCAN_BRANCH_LENGTH`` (10 um) therefore gets a BUFx2 beside its launching
flop, so that the functional net carries only the buffer's pin, and so does
the last hop to the lockup latch beside ``scan_out``. At SS an SDFHx1 output
slows by about 1 ps for each um of wire (5.8 ps/fF in its table, 0.17 fF/um
estimated). ``lane-8`` has 267 such buffers.

Every flop's QN pin was timed at detailed placement in ``lane-7``, in the
trial and in ``lane-8``, with the same estimate of the wires:

================================================ ========== ========== ==========
QN pins                                          ``lane-7`` trial      ``lane-8``
================================================ ========== ========== ==========
slack at ``g_tap[0].vertical_near_l1`` (ps)      39.5       -58.6      32.2
slew at ``g_tap[0].vertical_near_l1`` (ps)       37.9       196.2      46.3
slew up by more than 40 ps on ``lane-7``                    156        0
slack under 20 ps and down by more than 5 ps                16         2
negative slack                                   0          4          0
================================================ ========== ========== ==========

The two pins of ``lane-8`` that lost more than 5 ps keep 8.8 and 17.5 ps.

Hold after routing
------------------

The first sign-off run on ``lane-8`` gave +41.7 ps of setup but only
+5.1 ps of hold at FF, against +7.7 ps in ``lane-7``. The worst end is an
input register, timed from the mean clock arrival::

     0.0000    0.1316 v input external delay
     0.0225    0.1616 v rebuffer2469/Y (BUFx2_ASAP7_75t_L)
     0.0134    0.1750 v u_input.original_row[151]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.0008    0.1605 ^ u_input.original_row[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                0.0051   slack (MET)

Its clock arrives 29 ps after the register that stands for the mean, since
the tree now keeps about 21 ps of skew where ``lane-7``'s was padded to
14 ps. The clock tree stage repairs it to 10 ps, and routing left 6.6 ps by
the flow's extraction and 5.1 ps by sign-off's. The next end at sign-off
had 8.2 ps.

The ECO stage repairs such an end on the routed wires, but its hold repair
also padded every end that met the aim narrowly: an aim of 9.2 ps, under
which one end lay, added 1,073 buffers. The repair now pads only the ends
under the aim, through an option of the layout tool that ``tools/tools.mk``
passes (``ECO_HOLD_OPTIONS``), and the lane's aim is 9.5 ps
(``ECO_HOLD_MARGIN`` in ``flow/dmvr_lane.mk``). It added 5
buffers on 3 ends and left 9.7 ps by the flow's extraction. The top keeps an
aim of 0, at which its repair does nothing while no end misses.

Results
-------

The first two columns come from release 1.0 and from the record of the trial
(``runs/lane_growth.rst``). Sign-off's figures come from ``signoff run
signoff/dmvr_lane.toml --only ...`` into ``build/so_lane`` (before the ECO
repair: placement, routing, parasitics, slack, clocks, electrical and power)
and ``build/so_lane_eco`` with ``build/so_lane_clocks`` (after it: the
same parts, clocks run alone). The clock figures came out equal in both. Setup is at
SS and hold at FF, the worst of the four modes, with hold counting the 8 ps
of uncertainty. Cell counts come from ``make added-cells``, and the flow's
slack from its stage reports.

================================ ========== ====== =============== ==========
Figure                           ``lane-7`` trial  ``gate-stitch`` ``lane-8``
================================ ========== ====== =============== ==========
placed cells                     51,582                            51,847
placed utilization               55.2%                             55.2%
routed cells                     59,013     54,977 55,423 (groute) 54,643
routed utilization               57.8%      56.8%  57.0% (groute)  56.6%
clock buffers                    668        914    946             545
hold buffers, shift              4,997      516                    521
hold buffers, func               1,818      1,991                  1,761
hold buffers, func and shift     68                                22
scan branch buffers              0          0      251             267
hops across clock gates          5,017      299    299             299
scan wire, flop to flop (um)     21,246     35,859 24,578          24,578
placed setup slack, flow (ps)    1.2        -58.6  1.5             1.5
routed setup slack, flow (ps)    36.4       28.5                   36.5
routed hold slack, flow (ps)     5.3        8.7                    9.7
setup slack, sign-off (ps)       +42.1                             +41.7
hold slack, sign-off (ps)        +7.7                              +8.2
hold slack before the ECO (ps)                                     +5.1
port skew of ``clk`` (ps)        12.0                              13.4
clock skew, sign-off (ps)        19.4                              24.9
clock slew at registers, TT (ps) 39.4                              41.7
workload power, TT (mW)          56.16                             55.64
router violations                0          0                      0
================================ ========== ====== =============== ==========

The routed lane has 4,370 cells fewer than ``lane-7``, and sign-off's
workload power falls by 0.51 mW, most of it in the clock tree (3.34 mW in
545 buffers against 3.80 mW in 668) and the hold buffers (0.15 against
0.29 mW). The 267 scan branch buffers draw 0.02 mW. The placed utilization
is 55.2%, as in ``lane-7``, against the specification's 54% and the floorplan
check's tolerance of 4 points, and the routed lane is at 56.6%.

The flow's vectorless power (TT, input activity 0.1, on the final wires)
reads 214.5 mW against 209.7 mW, the opposite of sign-off's workload figure.
At detailed placement, with ideal clocks, it already reads 19 mW more than
``lane-7`` for the same cells of the RTL. The default
activity seems to pass along the chains through the scan inputs, so that
vectorless figure follows the chain order and does not compare layouts that
differ in it. That was not proved.

What was checked and what was not
---------------------------------

``make check`` passes on ``lane-8``: 16 chains traced from ``scan_in`` to
``scan_out``, 843 to 844 flops, every flop on a chain. ``make equivalence``
proves the detail-placed netlist, scan branch buffers included, equal to the
RTL with ``scan_en`` at 0. The scan shift check (``make check-scan-shift``)
passed on release 1.0's top netlist (``top-7``) with the lane netlist that
sign-off exported from ``lane-8``, before and after the ECO repair, and with
the stitched maps of both levels: every chain flushed, walked and captured
with no wrong bit, 12,973 flops predicted in the capture, at zero delay.

The top was not rebuilt on the new lane, so flat timing, the top's sign-off,
the BIST simulation and the chain map in ``doc/chains`` still rest on
``lane-7``. The input registers of ``lane-8`` see the clock up to 13.4 ps
from the mean (12.0 ps in ``lane-7``), which flat hold across the boundary
will see. The sign-off checks of the
design, bench, equivalence, crossings, grid, IR, DRC and LVS were not run
on ``lane-8``. The tree builder's behaviour at a limit of 25 ps was
inferred from the trees it built, not from its source.

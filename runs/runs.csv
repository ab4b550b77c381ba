run,level,stage,worst_slack_ps,wns_ps,tns_ps,hold_ps,overflow,drc,cells,slvt_pct,cell_area_um2,utilization_pct,die_um,rtl,note
lane-1,dmvr_lane,5_2_detail,-18.1,-18.1,-163.8,,,,62918,9.7,10097,48.9,175.068 x 149.040,5d690e9+,first full synthesis (59656 cells) on a trial outline
lane-2,dmvr_lane,5_1_global,-1.9,-1.9,-1.9,,,,49380,8.7,9092.7,53.7,158.382 x 138.240,67ecd7e,outline set from the synthesis
lane-2,dmvr_lane,5_2_detail,-8.6,-8.6,-19.1,,,,50083,8.6,9123.4,53.8,158.382 x 138.240,67ecd7e,outline set from the synthesis
top-1,dmvr_top,4_scan,,,,,,,,,,,423.360 x 652.320,67ecd7e,stopped at global placement: 2 unconstrained endpoints
top-2,dmvr_top,5_2_detail,-36.2,-36.2,-90.3,,,,29102,4.8,4430.2,65.0,423.360 x 652.320,67ecd7e,trial with rst_n and presetn given input delays outside the committed SDC
top-3,dmvr_top,5_2_detail,26.5,0.0,0.0,,,,28313,1.2,4386.4,65.0,423.360 x 652.320,b1f2954,committed constraints of 5190706 on the lane of lane-3
lane-3,dmvr_lane,5_1_global,12.3,0.0,0.0,,,,50098,6.7,9325.7,54.7,158.382 x 138.240,b1f2954,filter sums over two stages and select copies
lane-3,dmvr_lane,5_2_detail,4.7,0.0,0.0,,,,50809,6.6,9356.9,54.9,158.382 x 138.240,b1f2954,filter sums over two stages and select copies
lane-4,dmvr_lane,8_final,34.7,0.0,0.0,5.3,0,0,58941,8.9,10010.1,57.8,158.382 x 138.240,96594a5,first routed lane before the chains were stitched
top-4,dmvr_top,8_final,-116.9,-116.9,-1809.4,8.4,0,0,47666,8.3,5943.9,65.6,423.360 x 652.320,96594a5,routed on the views of lane-4
lane-5,dmvr_lane,8_final,30.1,0.0,0.0,9.1,0,0,60008,10.0,10084.7,58.2,158.382 x 138.240,96594a5,stitched chains with port buffers and shift-mode hold repair
top-5,dmvr_top,8_final,-55.7,-55.7,-163.2,8.8,0,0,46635,6.2,5647.4,65.5,423.360 x 652.320,96594a5,routed on the views of lane-5 with the constraints of b12db64
lane-6,dmvr_lane,8_final,29.7,0.0,0.0,8.5,0,0,60082,9.6,10087.3,58.2,158.382 x 138.240,96594a5,M5 straps every 2.7 um and over the macros with a 1 um grid keep-out (grid of 3c75c9d)
top-6,dmvr_top,8_final,-0.0,0.0,0.0,9.5,0,0,48487,8.7,5855.6,65.5,423.360 x 652.320,96594a5,routed on the views of lane-6 with the constraints of f1d71a7
lane-7,dmvr_lane,8_final,36.4,0.0,0.0,5.3,0,0,59013,9.8,9990.8,57.8,158.382 x 138.240,96594a5,75 ps clock-path slew limit and views written with the extracted wires (scripts of a9b9dee)
top-7,dmvr_top,8_final,-0.0,0.0,0.0,8.4,0,0,50200,6.4,5953.3,65.6,423.360 x 652.320,96594a5,routed on the views of lane-7 with wires and the 75 ps clock-path slew limit (scripts of a9b9dee)
release-1.0,dmvr_lane,8_final,36.4,0.0,0.0,5.3,0,0,59013,9.8,9990.8,57.8,158.382 x 138.240,96594a5,make signoff RELEASE=1 from a clean checkout of e6c9b4f; final reports equal to lane-7; release sign-off PASS
release-1.0,dmvr_top,8_final,-0.0,0.0,0.0,8.4,0,0,50200,6.4,5953.3,65.6,423.360 x 652.320,96594a5,make signoff RELEASE=1 from a clean checkout of e6c9b4f; final reports equal to top-7; release sign-off PASS
eco-trial,dmvr_lane,8_final,40.5,0.0,0.0,11.1,0,0,60315,9.6,10066.1,58.1,158.382 x 138.240,96594a5,ECO stage on the inputs of lane-7 with its aims raised to +40 ps setup and +8 ps hold (scripts of 5fb708f); sign-off's layout and timing checks pass; not used
closure-1,dmvr_lane,8_final,36.4,0.0,0.0,5.3,0,0,59013,9.8,9990.8,57.8,158.382 x 138.240,96594a5,make signoff from a clean checkout of dbf44f1 (ECO stage and recording); ECO found no miss; final DEF equal to lane-7; sign-off PASS
closure-1,dmvr_top,8_final,-0.0,0.0,0.0,8.4,0,0,50200,6.4,5953.3,65.6,423.360 x 652.320,96594a5,make signoff from a clean checkout of dbf44f1 (ECO stage and recording); ECO found no miss; final DEF equal to top-7; sign-off PASS
eco-trial-top,dmvr_top,8_final,-0.0,0.0,0.0,12.1,0,0,52187,6.1,6040.1,65.6,423.360 x 652.320,96594a5,ECO stage at both levels with the hold aim raised to +12 ps (scripts of 5fb708f; lane 1816 and top 1217 hold buffers); sign-off's layout and timing checks pass on the top (hold +11.5 ps); not used
closure-2,dmvr_lane,8_final,36.4,0.0,0.0,5.3,0,0,59013,9.8,9990.8,57.8,158.382 x 138.240,96594a5,make signoff from a clean checkout of 46f0e24 (lane port bench added); ECO found no miss; final DEF equal to lane-7; sign-off PASS; mutants 29 of 30 and 18 of 20
closure-2,dmvr_top,8_final,-0.0,0.0,0.0,8.4,0,0,50200,6.4,5953.3,65.6,423.360 x 652.320,96594a5,make signoff from a clean checkout of 46f0e24 (lane port bench added); ECO found no miss; final DEF equal to top-7; sign-off PASS
growth-gate-repeat,dmvr_lane,6_cts,24.8,0.0,0.0,10.0,,,54322,11.6,9746.4,56.6,158.382 x 138.240,96594a5,repeat of growth-gate (serpentine by clock gate) on a copy of the scripts; scan wire 35859 um; -58.6 ps at detailed placement; 914 clock buffers as in the trial
gate-stitch,dmvr_lane,7_1_groute,33.9,0.0,0.0,10.0,0,,55423,10.7,9822.9,57.0,158.382 x 138.240,96594a5,bands stitched gate by gate nearest flop first with 251 scan branch buffers; CLOCK_MAX_SKEW 25 gave 946 clock buffers; stopped at global route
lane-8,dmvr_lane,8_final,36.5,0.0,0.0,9.7,0,0,54643,10.6,9731.1,56.6,158.382 x 138.240,96594a5,gate-by-gate stitch with 267 scan branch buffers; CLOCK_MAX_SKEW 32 (545 clock buffers); ECO hold aim 9.5 ps (5 buffers); 521 shift hold buffers; sign-off parts pass: setup +41.7 ps hold +8.2 ps power 55.64 mW; top not rebuilt
inhold-lane,dmvr_lane,8_final,36.9,0.0,0.0,7.0,0,0,58492,8.7,9956.1,57.6,158.382 x 138.240,96594a5,minimum input delay of 25 ps (constraints of 05bf3b0); 437 hold buffers behind the inputs against 1038 in lane-7; sign-off slack +43.1 ps setup and +8.4 ps hold
inhold-top,dmvr_top,8_final,-0.0,0.0,0.0,8.3,0,0,51219,6.3,6005.4,65.6,423.360 x 652.320,96594a5,routed on the views of inhold-lane (constraints of 05bf3b0); no hold buffer in front of a lane pin; flat timing passes in every mode with +8.3 ps hold at FF
topchain-1,dmvr_top,5_2_detail,-0.0,0.0,0.0,,,,27520,1.6,4305.1,65.0,423.360 x 652.320,96594a5,top shares ordered by nearest flop and 2-opt on legal places with every pclk flop in chain 0 (scripts of b6f6a70); shares 0.78 to 1.12 of a nearest-neighbour order once placed
topchain-1,dmvr_top,8_final,-0.0,0.0,0.0,9.2,0,0,47218,7.1,5739.9,65.5,423.360 x 652.320,96594a5,same; shares 0.77 to 1.19 routed (1.01 to 3.04 on top-7); 235 shift hold buffers (432 on top-7); ECO found no miss; sign-off placement and parasitics and slack pass (hold +4.1 ps at FF); clocks and routing not finished
topbuf-1,dmvr_top,7_1_groute,-0.0,0.0,0.0,10.0,0,,34046,4.5,4836.5,65.2,423.360 x 652.320,96594a5,repair's crosstalk cures off from detailed placement on; global routing inserted 1687 buffers instead of 15657
topbuf-1,dmvr_top,8_final,-0.0,0.0,0.0,9.7,0,0,34046,4.5,4836.5,65.2,423.360 x 652.320,96594a5,routed in 60 s; sign-off parts stopped after placement passed; not used
topbuf-2,dmvr_top,5_2_detail,-92.6,-92.6,-168.8,,,,22599,14.6,3847.9,64.8,423.360 x 652.320,96594a5,first spine repeaters (844; none beside the drivers); repair added 6453 buffers; dropped
topbuf-3,dmvr_top,7_1_groute,-0.0,0.0,0.0,10.0,0,,31726,4.4,4700.5,65.1,423.360 x 652.320,96594a5,spine repeaters of flow/dmvr_top/spine_buffers.tcl (6043 placed; 6016 kept) with the crosstalk cures off
topbuf-3f,dmvr_top,7_1_groute,-0.0,0.0,0.0,10.2,0,,34669,,6499.8,65.8,423.360 x 652.320,96594a5,topbuf-3 with the repeaters held at size; setup repair added 5387 rebuffers at the clock tree; dropped
topbuf-3,dmvr_top,8_final,-0.0,0.0,0.0,13.4,0,0,32649,4.3,4754.8,65.1,423.360 x 652.320,96594a5,ECO hold aim 9 ps (923 hold buffers); sign-off timing in 11 of 12 sessions: hold +13.3 ps FF and +89.4 ps past the latches at SS; 7 pins over the 320 ps slew limit at SS; routing and capture SS lost to memory
topbuf-4,dmvr_top,7_1_groute,-0.0,0.0,0.0,10.0,0,,28909,4.5,4696.3,65.1,423.360 x 652.320,96594a5,topbuf-3 with 15% slew margin in repair on the global routes
topbuf-4,dmvr_top,8_final,-0.0,0.0,0.0,13.1,0,0,29914,4.4,4755.6,65.1,423.360 x 652.320,96594a5,ECO added 1005 hold buffers; sign-off timing in 11 of 12 sessions (bist FF stopped): hold +13.0 ps FF and +128.9 ps past the latches at SS; one pin 1.5 ps over the 320 ps slew limit at SS
lane-9,dmvr_lane,8_final,34.6,0.0,0.0,9.7,0,0,54030,10.6,9685.3,56.4,158.382 x 138.240,96594a5,gate-by-gate stitch and 25 ps minimum input delay together (commit 235db28); rebuilt from a clean checkout; whole sign-off passes: setup +41.9 ps hold +9.2 ps power 55.59 mW; 504 shift hold buffers; chain map reads the segments up to 1.74 times a nearest-neighbour order
top-8,dmvr_top,8_final,-0.0,0.0,0.0,9.0,0,0,31279,9.8,5679.3,65.5,423.360 x 652.320,96594a5,spine repeaters and nearest-flop shares on the views of lane-9 (commit 235db28); sign-off parts: slack passes with hold +5.7 ps at FF and electrical fails on four pins of the scan-enable tree over the slew limit at SS (365.9 ps); the ECO stage at a 13 ps aim then added 186 hold buffers (+12.1 ps on sign-off's extraction)
topslew-1,dmvr_top,8_final,84.4,0.0,0.0,13.1,0,0,32181,3.0,4861.0,65.2,423.360 x 652.320,96594a5,top-8 with the tree at 50 ps of slew and 40% of the slew limits kept on the global routes; 6010 slew buffers and still 49 pins of the scan-enable tree over 320 ps on OpenROAD's timer; dropped
lane-10,dmvr_lane,8_final,35.5,0.0,0.0,9.8,0,0,54047,10.6,9686.5,56.4,158.382 x 138.240,96594a5,lane-9 with repair freeing the test ports (commit 0a097c9); sign-off parts pass
top-9,dmvr_top,8_final,66.3,0.0,0.0,13.1,0,0,28721,5.1,4734.1,65.1,423.360 x 652.320,96594a5,top-8 with repair freeing the test ports and the tree at 50 ps of slew and the ECO hold aim at 13 ps (commit 0a097c9); sign-off parts: hold +7.6 ps at FF; clock slew check passes (least margin 16.7 ps); flat timing passes (hold +7.5 ps)
record-1.1,dmvr_lane,8_final,35.5,0.0,0.0,9.8,0,0,54047,10.6,9686.5,56.4,158.382 x 138.240,96594a5,make signoff (--record) from a clean checkout of 0a097c9; final DEF equal to lane-10; sign-off PASS; figures written to runs/signoff.csv
record-1.1,dmvr_top,8_final,66.3,0.0,0.0,13.1,0,0,28721,5.1,4734.1,65.1,423.360 x 652.320,96594a5,make signoff (--record) from a clean checkout of 0a097c9; final DEF equal to top-9; sign-off PASS; every own check of make check-all passes
release-1.1,dmvr_lane,8_final,35.5,0.0,0.0,9.8,0,0,54047,10.6,9686.5,56.4,158.382 x 138.240,96594a5,make signoff RELEASE=1 from a clean checkout of 6fcbb11; final DEF equal to lane-10; release sign-off PASS; record check equal to runs/signoff.csv
release-1.1,dmvr_top,8_final,66.3,0.0,0.0,13.1,0,0,28721,5.1,4734.1,65.1,423.360 x 652.320,96594a5,make signoff RELEASE=1 from a clean checkout of 6fcbb11; final DEF equal to top-9; release sign-off PASS; every own check of make check-all passes; 146 minutes
lane-11,dmvr_lane,8_final,31.4,0.0,0.0,9.8,,,54380,8.8,9692.0,56.4,158.382 x 138.240,96594a5,trial on branch scan-tiles: each gate's flops in 5 um tiles without the whole-segment untangling; 472 gate changes and 717 shift hold buffers; scan order 1.55 times a nearest-neighbour order at worst (scratch measure of the chain map's); dropped (route reports overwritten by lane-12)
lane-12,dmvr_lane,8_final,36.8,0.0,0.0,9.7,0,0,54313,10.7,9698.3,56.4,158.382 x 138.240,96594a5,trial on branch scan-tiles (commit 4f540e2): 5 um tiles and the segment untangled without new gate changes; chain map passes at 1.33; 466 gate changes and 791 shift hold buffers; sign-off timing and power parts: setup +42.8 ps hold +9.4 ps power 55.61 mW; not in release 1.1
top-10,dmvr_top,8_final,28.9,0.0,0.0,13.0,0,0,29276,1.3,5096.8,65.3,423.360 x 652.320,96594a5,trial on branch scan-tiles (commit 4f540e2) on the views of lane-12 with the spine planner's depth bounded; 5895 spine repeaters and 4556 func hold buffers; sign-off parts: slack passes with hold +11.3 ps at FF and setup +20.7 ps at a lockup latch; electrical fails on four pins behind hold buffer hold25164 (390.5 ps against 320 ps at SS); not in release 1.1
lane-13,dmvr_lane,8_final,32.8,0.0,0.0,9.6,0,0,54393,8.6,9726.9,55.3,161.892 x 138.240,96594a5,lane widened for 54% placed utilization (54.04%) and scan bands stitched in 5 um tiles of each clock gate (commit 0886fa2); 490 gate changes and 749 shift hold buffers; chain map passes with segments at most 1.39 times a nearest-neighbour order
top-11,dmvr_top,8_final,-0.0,0.0,0.0,13.1,0,0,40466,15.2,4901.4,65.5,430.272 x 652.320,96594a5,first top on the views of lane-13 with hold cells placed beside their loads; two shift hold ends could not be padded and hold repair handed the shift pass's setup misses (scan_en to the pclk scan enables under the functional 943 ps APB bound) to setup repair which added 16415 buffers; dropped
top-12,dmvr_top,8_final,-0.0,0.0,0.0,13.1,0,0,28648,4.9,4719.5,65.5,430.272 x 652.320,96594a5,top-11 with the shift pass of hold repair timed on the shift constraints alone (commit 0886fa2); 15205 cells added after the scan swap; no hold cell further than 10 um from its loads; chain map passes with the top's shares at 0.79 to 1.11
record-1.2,dmvr_lane,8_final,32.8,0.0,0.0,9.6,0,0,54393,8.6,9726.9,55.3,161.892 x 138.240,96594a5,make signoff (--record) from a clean checkout of 0886fa2; final DEF equal to lane-13; sign-off PASS with setup +42.6 ps hold +9.2 ps power 55.70 mW; figures written to runs/signoff.csv
record-1.2,dmvr_top,8_final,-0.0,0.0,0.0,13.1,0,0,28648,4.9,4719.5,65.5,430.272 x 652.320,96594a5,make signoff (--record) from a clean checkout of 0886fa2; final DEF equal to top-12; sign-off PASS with hold +12.4 ps at FF and power 471.95 mW; every own check of make check-all passes with the chain map; 164 minutes
release-1.2,dmvr_lane,8_final,32.8,0.0,0.0,9.6,0,0,54393,8.6,9726.9,55.3,161.892 x 138.240,96594a5,make signoff RELEASE=1 from a clean checkout of e3dc71b; final DEF equal to lane-13; release sign-off PASS; record check equal to runs/signoff.csv
release-1.2,dmvr_top,8_final,-0.0,0.0,0.0,13.1,0,0,28648,4.9,4719.5,65.5,430.272 x 652.320,96594a5,make signoff RELEASE=1 from a clean checkout of e3dc71b; final DEF equal to top-12; release sign-off PASS; every own check of make check-all passes with the chain map; 185 minutes
top-13,dmvr_top,8_final,52.7,0.0,0.0,13.0,0,0,30528,8.7,5756.4,65.8,430.272 x 652.320,16ad9f4,top on the views of lane-13 with the TAP updating on the falling TCK edge and the bumps in one 50 um array with the rails alternating (commit 5829c76); dealer valid flop of lane 3 placed far from its logic (-184.1 ps after placement) so the clock-tree repair and hold repair added 1971 more cells than top-12; sign-off IR 1.256% VDD and 1.188% VSS at 475.04 mW
top-14,dmvr_top,8_final,71.2,0.0,0.0,13.1,0,0,30651,9.1,5744.9,65.8,430.272 x 652.320,16ad9f4,trial of top-13 with the M8 and M9 straps of each rail every 6 um in the grid script (a trial change, not committed); sign-off IR 1.07% on VDD against 1.26%; VSS solve stopped by the memory limit; not adopted since top-13 meets the 2.0% share

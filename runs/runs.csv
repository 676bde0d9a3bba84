run,level,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ss_ps,hold_wns_ff_ps,overflow,router_violations,cell_area_um2,utilization_pct,note
slice-route-1,dwc_slice,7_route,-10.8,-64.9,14.7,8.6,0,283,3849,53.4,twice-width M4 pins broke the width table at 281 places; stacked SRAMs 2 spacing markers
slice-route-2,dwc_slice,9_final,-10.8,-39.1,23.3,9.2,0,0,3849,53.5,pins at layer width and SRAMs 0.54 um apart; whole sign-off 1: FAIL
slice-eco-1,dwc_slice,9_final,5.4,0.0,20.6,9.3,0,0,3854,53.5,ECO with port buffers and SLVT on the worst paths; M5 straps at 2.7 um; port buffers left the port name on the inner net
slice-eco-2,dwc_slice,9_final,4.3,0.0,20.6,9.3,0,0,3854,53.5,port buffers keep the port net; failing groups pass with --only
top-cts-1,dwc_top,6_cts,-88.8,-95.0,14.4,-1.5,,,3365,,trunk of 9 buffers; hold buffers 12.6% of cell area; not routed
top-cts-2,dwc_top,6_cts,-51.1,-51.1,16.2,4.2,,,3636.8,64.5,taps for each register region and clock gate padded to the slowest; slice ports 336 ps; delay cells for hold; hold cells 11.4%
top-route-1,dwc_top,7_route,-6.8,-6.8,23.1,2.6,0,1809,4173.7,,pins twice the layer width (1774 markers) and M8 and M9 straps 0.8 um apart (35); no electrical repair on global routes
top-route-2,dwc_top,9_final,-4.3,-9.8,10.6,-0.8,0,0,4100.2,65.0,pins at layer width and straps 1 um apart; hold cells 18.4%; no ECO; whole sign-off run
top-route-3,dwc_top,9_final,-153.4,-676.4,29.2,6.0,0,0,4143.4,,port buffers at every port and a denser M8 and M9 mesh; input paths 25 to 35 ps slower and one hold net routed 200 um round the channel's west end
top-cts-3,dwc_top,6_cts,-396.1,-1314.0,,,,,,,header-size gate spread over 100 um became a team; every tap padded to 777 ps
top-route-4,dwc_top,9_final,8.8,0.0,30.0,8.0,0,0,4282.4,65.2,input paths off the stream inputs in the RTL; port buffers do-not-touch; routed repair; sign-off setup +8.3 ps and hold +8.0 ps; IR 2.25% VDD
top-route-5,dwc_top,9_final,8.8,0.0,29.8,8.3,0,0,4293.6,65.2,M7 straps of each rail 5.4 um apart; IR 1.78% VDD and 1.37% VSS
release-1,dwc_slice,signoff,11.5,0.0,,9.1,0,0,3853.9,53.5,make signoff from a clean checkout of de9c2cc; SIGNOFF PASS; DRC no rule beyond the stock ones
release-1,dwc_top,signoff,14.3,0.0,,8.4,0,0,4293.6,65.2,make signoff from a clean checkout of de9c2cc; SIGNOFF PASS; IR 1.78%; own checks: clock report 3 misses and top hold share 16.7%
top-tree-a,dwc_top,9_final,9.4,0.0,29.4,7.4,0,0,4387.1,65.3,splitters and trim; hold cells 16.5%; derated skew 100.5 ps; slice ports 306.5-309.2 ps; fabric derated 433.5-518.1 ps
top-tree-b,dwc_top,9_final,8.1,0.0,5.3,4.0,0,0,4251.8,65.1,trim alone; hold cells 15.7%; derated skew 101.2 ps; fabric derated 429.1-524.7 ps
top-tree-c,dwc_top,9_final,10.9,0.0,6.5,2.4,0,0,4110.9,65.0,splitters and trim; hold repair without padding: hold cells 9.3%; derated skew 99.1 ps; sign-off slack passed and electrical failed on the slices' test_mode slew
top-tree-d,dwc_top,8_eco,-73.3,-641.4,4.9,2.2,0,0,3974.0,,routed corrections for every tap; a 21 um parser net routed 209 um round; stopped
top-tree-e,dwc_top,9_final,10.9,0.0,6.5,2.4,0,0,4110.9,65.0,slice ports aimed 4 ps earlier on the estimate; the same tree as top-tree-c
top-tree-f,dwc_top,9_final,8.6,0.0,6.9,2.8,0,0,3941.2,64.8,routed corrections for the fabric taps and slice ports; slice ports 299.4-301.4 ps; derated skew 97.3 ps; fabric derated 428.6-510.1 ps
top-tree-g,dwc_top,7_route,-113.8,-1297.1,10.8,0.6,0,0,,,second round of fabric corrections; 1503 router markers before they cleared and a parser net routed 211 um round; stopped
top-tree-h,dwc_top,9_final,9.8,0.0,6.9,2.7,0,0,3937.2,64.8,top-tree-f with the routed repair barred from the delay cells (hold margin 2 ps); sign-off electrical passed and hold missed by 1.2 ps on three activation inputs at FF
top-tree-h2,dwc_top,9_final,8.7,0.0,11.6,6.3,0,0,3938.9,64.8,routed repair hold margin 6 ps; sign-off slack and electrical passed (setup +24.5 ps and hold +1.3 ps); flat timing failed (setup -3.8 ps on two scan_out ports and hold -1.3 ps on four activation inputs)
top-tree-h3,dwc_top,9_final,16.2,0.0,21.1,9.8,0,0,3944.9,64.8,routed repair in two passes (delay cells for hold only) keeping 20 ps of setup and 10 ps of hold; sign-off slack +32.8 ps and +4.6 ps; flat +11.1 and +3.0 ps; hold cells 9.7%; clock report misses only the fabric window derated (428.6-510.0 ps)
release-2,dwc_slice,signoff,11.5,0.0,,9.1,0,0,3853.9,53.5,make signoff from a clean checkout of 4113017; SIGNOFF PASS; slice identical to release-1
release-2,dwc_top,signoff,32.8,0.0,,4.6,0,0,3944.9,64.8,make signoff from a clean checkout of 4113017; SIGNOFF PASS; IR 1.78%; own checks pass but the clock report's fabric window derated 425.9-505.8 ps; hold cells 9.7%; flat hold +0.5 ps
lanes-1,dwc_slice,1_synth,,,,,,,,,make lanes on the frozen RTL (as e4e583d): every bench run fails at 6 and 7 lanes on the lanes_per_word assertion; synthesis 16566 (6) and 18139 (7) cells of the non-working design
lanes-2,dwc_slice,1_synth,-55.5,-2667.3,,,,,,,make lanes at da482d4 LANES=6: 12 of 12 bench runs pass; workload 23273 px/kcycle (goal 22800); 18505 cells 3874 flops; slack from synthesis with ideal clocks; no layout
lanes-2,dwc_slice,1_synth,-52.8,-2144.8,,,,,,,make lanes at da482d4 LANES=7: 12 of 12 bench runs pass; workload 26947 px/kcycle (goal 26600); 20324 cells 4064 flops; slack from synthesis with ideal clocks; no layout
lanes-id8,dwc_slice,1_synth,,,,,,,,,RTL of da482d4 at LANES=8: netlist byte-identical to release-2
lanes-id8,dwc_top,1_synth,,,,,,,,,RTL of da482d4 at LANES=8: netlist byte-identical to release-2
top-route-eco-a,dwc_top,7_route,-113.8,-1297.1,10.8,0.6,0,0,3816.2,64.7,second round of fabric corrections from top-tree-f (top-tree-g reproduced); 5624 markers at pass 0 and 1503 going into pass 5 (17 min); 0 after 19.7 min; 46 nets over 100 um longer than their box (worst 211.9 um for 12.8 um); channel mouth at 139% of easy routing supply
top-route-eco-b,dwc_top,5_place,-5.3,-5.3,,,,,,64.3,trial without the parser fence; not kept; channel mouth 111 cells (5%) against 966 (55%); tightest area moves to the east column (115%); setup at placement -5.3 ps against +38.8 ps
top-clock-a,dwc_top,6_cts,,,,,,,,,BUFx12 for every tree buffer: slowest tap 577.2 ps on the estimate against 511.4; stopped in the tree stage
top-clock-a2,dwc_top,9_final,8.5,0.0,6.3,0.5,0,0,,,BUFx12 padding on every chain and fabric and slice landing; flow extraction: fabric 439.0-508.3 ps derated; derated skew 103.4 ps (fails); u_slice0 port 305.7 ps (fails)
top-clock-b,dwc_top,9_final,18.2,0.0,14.2,7.6,0,0,,,BUFx12 padding on the fabric chains only; fabric and slice landing; flow extraction: fabric 435.5-508.8 ps; derated skew 110.3 ps (fails)
top-clock-c,dwc_top,9_final,23.2,0.0,26.5,10.1,0,0,,,landing of every late tap (165 swaps); flow extraction: every clock figure passes; sign-off extraction: fabric 436.7-514.0 ps and slice ports 305.9-307.0 ps fail; sign-off slack +32.3 and +5.1 ps
top-clock-d,dwc_top,9_final,16.6,0.0,19.2,8.4,0,0,,64.8,landing on OpenROAD's extraction with the kit's via resistances (259 swaps); sign-off extraction: fabric 434.4-506.7 ps derated; slice ports 299.1-300.2 ps; derated skew 84.6 ps; flat setup +11.1 and hold +5.1 ps; sign-off slack +35.5 and +5.1 ps; hold cells 9.7%
top-route-eco-c,dwc_top,9_final,19.5,0.0,22.1,7.1,0,0,,64.9,fence takes the parser's logic cones and the west port buffers; mouth 605 cells against 951; hold cells 10.2% (over the 10% limit); not kept
top-route-eco-d,dwc_top,7_route,9.3,0.0,21.0,3.6,0,0,,,second round of corrections on top-route-eco-c: 7 passes from 3188 markers in 1.3 min; no net over 100 um beyond its box
top-route-eco-e,dwc_top,7_route,,,,,0,0,,,fence takes the west port buffers only; mouth 705 cells; hold cells 10.0% after the repair on global routes; not kept
top-route-eco-f,dwc_top,9_final,21.9,0.0,25.5,8.1,0,0,,,fence takes the parser's logic cones only; mouth 842 cells; hold cells 10.2%; not kept
top-route-eco-g,dwc_top,7_route,22.9,0.0,7.6,1.5,0,0,,,second round of corrections on top-clock-d's floorplan and tree: 12 passes from 3454 markers in 2.3 min; no net over 100 um beyond its box
release-3,dwc_slice,signoff,11.5,0.0,,9.1,0,0,3853.9,53.5,make signoff from a clean checkout of 6aec2b8; SIGNOFF PASS (27 checks with the outline goals)
release-3,dwc_top,signoff,35.5,0.0,,5.1,0,0,3978.3,64.8,make signoff from a clean checkout of 6aec2b8; SIGNOFF FAIL on gate-level simulation (12 of 24: the line buffer's bank rule fired in the first reset with seed 1); own checks pass but the views read-back (clock insertion 4.6 ps over its 3 ps bar)
release-4,dwc_slice,signoff,11.5,0.0,,9.1,0,0,3853.9,53.5,make signoff from a clean checkout of 063cb6e; SIGNOFF PASS (27 checks with the outline goals); layout identical to release-3
release-4,dwc_top,signoff,35.5,0.0,,5.1,0,0,3978.3,64.8,make signoff from a clean checkout of 063cb6e; SIGNOFF PASS (28 checks); IR 1.78% and 1.19%; own checks pass but the views read-back (clock insertion 4.6 ps over its 3 ps bar); fabric 434.4-506.7 ps derated
base-1,dwc_slice,9_final,4.3,0.0,20.6,9.3,0,0,3853.9,53.5,release 1.0 files (afa2377) rebuilt on a new machine; the reference for the spare runs
base-1,dwc_top,9_final,16.6,0.0,19.2,8.4,0,0,3978.3,64.8,release 1.0 files rebuilt; channel mouth 923 cells placed and 933 final
spares-a,dwc_slice,signoff,15.3,0.0,,8.3,0,0,3908.2,53.9,13 spare clusters (b1e1a25); sign-off FAIL: tie cell and tie net of one name stop the netlist reader (rtl equiv structure crossings power ir gatesim parasitics)
spares-b,dwc_slice,signoff,15.3,0.0,,8.3,0,0,3908.2,53.9,tie nets renamed (0d76374); SIGNOFF PASS (29 checks); largest distance to a cluster 22.1 um
spares-b,dwc_top,9_final,22.8,0.0,21.7,8.1,0,0,3980.5,64.8,36 spare clusters; largest distance 38.2 um; channel mouth 923 cells placed and 1050 final (routed repair's slew buffers); partial sign-off without drc lvs and the RTL checks passes but exceptions (constraints changed during the run)
views-b,dwc_top,views,,,,,,,,,views read-back on the release 1.0 layout: clock insertion compared nominal; hand-off SPEF extracted as sign-off does; shift models; 220 figures within 1.0 ps
scanin-a,dwc_top,signoff,35.5,0.0,,8.1,0,0,3978.3,64.8,release 1.0 layout with the scan flops' SI checks off in the functional mode; partial sign-off of both levels; no slice budget missed; flat hold FF +7.2 ps
release-5,dwc_slice,signoff,15.3,0.0,,8.3,0,0,3908.2,53.9,make signoff from a clean checkout of 2a282bc; SIGNOFF PASS (27 checks with the outline goals); 13 spare clusters; IR 0.69% and 0.46%
release-5,dwc_top,signoff,23.4,0.0,,6.0,0,0,3980.5,64.8,make signoff from a clean checkout of 2a282bc; SIGNOFF PASS (28 checks); IR 1.79% and 1.29%; 168.9 mW; every own check passes (0 failed); 36 spare clusters; channel mouth 1050 cells final
eco-a,dwc_top,eco,22.8,0.0,21.7,8.1,0,0,3980.5,64.8,metal-only change of release 1.2 on the spares-b top: 3 spare gates of spare_0_0; 14 pins moved; 10 nets rerouted on M1 to M5; no cell added removed moved or resized; sign-off groups with --only pass
release-6,dwc_slice,signoff,15.3,0.0,,8.3,0,0,3908.2,53.9,make signoff from a clean checkout of 1d6a134; SIGNOFF PASS (27 checks); layout identical to release-5
release-6,dwc_top,signoff,23.4,0.0,,6.0,0,0,3980.5,64.8,make signoff from a clean checkout of 1d6a134; SIGNOFF PASS (28 checks); layout identical to release-5; every own check passes
release-6,dwc_top_eco,signoff,23.4,0.0,,6.0,0,0,3980.5,64.8,release 1.2 metal-only change on the release-6 top; SIGNOFF PASS (29 checks with frozen and the change's goals); 10 nets rerouted; IR 1.79% and 1.29%; 168.9 mW; every own check on the changed top passes; make signoff 0 failed in 72.5 min
tlast-1,dwc_top,bench,,,,,,,,,release 1.2 patch on a copy of the RTL: 12 old and 3 new bench runs pass; each new run fails on release 1.1 at a FRAME_ERR check; only u_parser.frame_error changes its next state
base-13,dwc_slice,signoff,15.3,0.0,,8.3,0,0,3908.2,53.9,release 1.2's design rebuilt at commit ab98a73 (the tlast change in the RTL); slice layout identical to release-5; SIGNOFF PASS; 29.926 mW on the workload
base-13,dwc_top,signoff,-50.5,-186.0,,6.5,0,0,3989.5,64.9,release 1.2's design rebuilt at commit ab98a73; the changed parser moved synthesis and the mouth's detours broke setup (act_tvalid into the parser) and slew at one parser net; power check passed: 169.003 mW and 2642.599 nJ over 15636.37 ns (the energy base); flat setup -52.1 ps; every other own check passed
clock-1,dwc_slice,9_final,-12.2,-291.9,24.1,9.3,0,0,3826.6,53.3,SRAM clock gates (ICGx8DC beside each SRAM pin); weight store and lane paths 12 ps short after the routed repair; 28.422 mW
clock-1,dwc_top,9_final,2.5,0.0,12.1,0.7,0,0,3778.6,64.6,SRAM clock gates and BUFx2 chain padding; engine 152.452 mW (-9.8%); clock report failed derated skew 104.3 ps and fabric 414.5 ps derated; hold cells 10.6%; sign-off slack failed min_period at the slices (slice 12 ps short)
clock-2,dwc_top,9_final,,,,,0,0,,,BUFx2 padding trimmed to HB1xp67; distributor beat registers still 35 ps early (429.6 ps) once routed
slice-lead-1,dwc_slice,6_cts,-64.5,-1812.4,27.2,8.7,,,,,SRAM gates hung on the slice's clock port with no series buffer: SRAMs 73 to 81 ps ahead but the flops 55 ps later; rejected
datapath-1,dwc_slice,signoff,0.7,0.0,,9.1,0,0,3825.2,53.3,slice repair margins and the staging bypass RTL; sign-off passes but record; 28.445 mW
datapath-1,dwc_top,signoff,18.7,0.0,,0.9,0,0,4059.2,64.9,clock-2 with the staging bypass: engine 147.345 mW (87.2% of base-13); failed slew at a detoured net and the slices' period in their model (-7.0 ps); hold cells 10.0%
clock-3,dwc_top,7_route,,,,,0,,,,BUFx2 padding clustered at each tap; parser registers 50 ps late on the estimate after legalization; stopped
clock-4,dwc_top,9_final,-15.8,-26.2,10.4,-4.7,0,0,3859.8,,beat gate keeps BUFx12f; team taps below gates came out up to 34 ps apart; fabric tap region_0_1 23.7 ps early
clock-5,dwc_top,9_final,17.3,0.0,11.0,-1.9,0,0,4121.5,,taps below gates keep BUFx12f; parser registers 35 ps early; hold cells 10.1%
slice-2,dwc_slice,9_final,23.9,0.0,19.9,8.4,0,0,3764.2,52.8,SLVT sizing up to 8x leakage; utilization under the 53% floor
slice-3,dwc_slice,9_final,0.0,0.0,22.9,10.0,0,0,3837.8,53.4,SLVT sizing up to 5x leakage
slice-4,dwc_slice,9_final,43.4,0.0,27.8,9.3,0,0,3775.0,52.9,SLVT sizing up to 7x leakage; utilization under the 53% floor
slice-5,dwc_slice,9_final,-9.2,-37.9,30.3,9.7,0,0,3835.6,53.4,SLVT sizing up to 6x leakage
slice-6,dwc_slice,signoff,50.4,0.0,,12.3,0,0,3822.8,53.3,slice-4 with hold repaired to 14 ps before routing; sign-off passes but record; 28.568 mW
clock-6,dwc_top,9_final,22.1,0.0,25.4,7.8,0,0,3968.3,,BUFx12 chain padding with slice-3 views; fabric 435.9 to 505.1 ps derated; hold cells 10.0%
final-1,dwc_top,9_final,-40.5,-434.0,20.3,7.4,0,0,3948.9,,BUFx12 padding with slice-6 views; 140 mouth nets routed up to 230 um round; hold cells 9.6%
final-2,dwc_top,8_eco,,,,,0,1343,,,final-1 with the detoured nets routed again alone: the mouth had no room and 1343 router markers were left; abandoned
final-4,dwc_top,9_final,15.0,0.0,27.8,10.1,0,0,3946.5,,activation port buffers in the parser's fence: mouth 665 cells placed and 783 final; hold cells 9.4%
final-3,dwc_top,9_final,13.1,0.0,17.3,6.4,0,0,4123.9,,parser logic cones and activation port buffers in the parser's fence: mouth 499 cells placed and 673 final; setup +29.4 ps before the routed repair; hold cells 9.3%
final-3,dwc_top,signoff,,,,,0,0,4123.9,65.1,top sign-off of final-3 with slice-6's run beside it: every check run passed up to the killed end (drc and mutants not reached); clock report 22 of 22 (derated skew 97.4 ps); flat setup +13.4 ps and hold +5.0 ps; engine 151.273 mW
release-7,dwc_slice,signoff,50.4,0.0,,12.3,0,0,3822.8,53.3,make signoff from a clean checkout of c6d761e; SIGNOFF PASS (27 checks); layout identical to slice-6; 28.568 mW
release-7,dwc_top,signoff,26.9,0.0,,7.1,0,0,4187.4,65.1,make signoff from a clean checkout of c6d761e; SIGNOFF PASS (28 checks) with the energy goal: 2365.366 nJ (89.5% of base-13); layout identical to final-3; scan checks of both levels stopped on no model for ICGx8DC (2 failed)
release-8,dwc_slice,signoff,50.4,0.0,,12.3,0,0,3822.8,53.3,make signoff from a clean checkout of e82e4fb; SIGNOFF PASS (27 checks); layouts identical to release-7; 28.568 mW
release-8,dwc_top,signoff,26.9,0.0,,7.1,0,0,4187.4,65.1,make signoff from a clean checkout of e82e4fb; SIGNOFF PASS (28 checks) with the energy goal 2365.366 nJ (89.5% of base-13) and throughput 31869; every own check passes (0 failed) in 42 min; IR 1.71% top and 0.36% slice; mouth 499 cells placed and 673 final
r8-800,dwc_top,signoff,-74.6,-10398.7,,,,,,,release-8's layouts read flat at 800 ps on their sign-off parasitics; 709 endpoints fail (lanes -37.9; weight store -32.5; parser -65.8; gather -63.1; act_tready -74.6)
trial-1,dwc_slice,9_final,34.6,0.0,28.1,11.8,,,,53.3,flow built to 800 ps with no design change; sign-off timing at 800 ps +38.8 setup and +11.8 hold; SLVT 32.5% over the 32% cap; die 13243 um2 over the outline
trial-1,dwc_top,9_final,-61.0,-216.3,17.0,8.2,,,,64.9,flat at 800 ps -67.0 over 18 endpoints (res_tready to the output register's gate enable; act_tdata to the parser behind hold chains); hold cells 9.3%
closure-1,dwc_top,9_final,-8.1,-46.1,23.6,9.7,,,,64.9,output gate in 4 and header-size gate in 3; hold recovery within 10 ps; flat -4.8 over 6; fabric flops 419.0 ps under the 430 ps window; hold cells 9.8%
closure-2,dwc_top,9_final,-60.6,-2362.2,18.3,7.2,,,,,output and holding gates in 8; trunk to 515 ps; fabric 433.8 to 505.5 ps; inputs behind four hold buffers (act -57.0; res -47.0 flat)
closure-3,dwc_slice,9_final,34.6,0.0,28.1,11.8,,,,53.3,853 SLVT cells back to LVT: 29.0% SLVT
closure-3,dwc_top,9_final,-6.7,-20.1,20.6,9.1,,,,,hold recovery within 40 ps; flat -4.6 over 3 (res_tready to g_out_gate 5 to 7); fabric 434.7 to 505.1 ps; hold cells 9.4%
closure-4,dwc_top,9_final,-10.5,-87.3,23.3,8.1,,,,,res_tready last in the output gates' enable; flat -11.2 over 20 (parser); withdrawn
closure-5,dwc_slice,9_final,27.7,0.0,28.9,13.1,,,,54.6,die at the RTL-freeze outline; 2111 SLVT cells back to LVT: 29.2% SLVT; hold cells 6.5%
closure-5,dwc_top,9_final,-57.0,-2674.6,23.8,9.6,,,,,top rebuilt on the new slice; flat -62.9 at 800 ps (res_tkeep); flat hold -0.3 at FF on fab_n_data[375]; 1.125 GHz flat setup +25.1
closure-6,dwc_top,9_final,-57.0,-2680.2,25.0,12.1,,,,,routed hold margin 13 ps: hold cells 10.4% over the 10% limit; withdrawn
closure-7,dwc_top,9_final,-57.0,-2681.5,23.8,9.6,,,,,routed hold margin 11 ps; flat at 888 ps +25.1 setup and +0.4 hold at FF; at 800 ps -62.9 over 103; hold cells 9.8%; layout of the release run
closure-8,dwc_top,9_final,-33.4,-741.4,19.0,10.3,,,,,ring node in-flight fix; flat at 888 ps +46.2 setup and +5.7 hold at FF; at 800 ps -41.8 over 96 (act_tuser to the parser; res_tready to the gather sideband); hold cells 9.8%; fabric 434.9 to 504.6 ps; layout of the release run
release-9,dwc_slice,signoff,125.1,0.0,,12.6,0,0,3993.4,54.6,make signoff from a clean checkout of bb7ac76 beside the lock; SIGNOFF PASS (28 checks) at 888 ps; 29.112 mW; IR 0.38%
release-9,dwc_slice_1250mhz,signoff,37.1,0.0,,12.6,0,0,3993.4,54.6,same layout at 800 ps; SIGNOFF OPEN (bench; coverage; mutants; gatesim on reset_sweep after a ring reset); 32.179 mW; IR 0.42%
release-9,dwc_top,signoff,63.1,0.0,,5.5,0,0,4008.7,64.9,SIGNOFF OPEN on the energy goal: 2415.8 nJ against 2378.34 (154.50 mW; 4.61 pJ per pixel); every other check passes; IR 1.74%; flat +54.3 setup and +5.5 hold; skew 79.3 ps derated
release-9,dwc_top_1250mhz,signoff,-24.9,,,5.5,0,0,4008.7,64.9,SIGNOFF OPEN: setup -24.9 (flat -33.7 over 86); bench; coverage; mutants; gatesim; levels; energy 2414.3 nJ (170.85 mW); IR 1.93%; own checks 1 failed (flat-timing-1250mhz; listed)
closure-9,dwc_slice,8_eco,13.5,0.0,28.9,13.1,0,0,3993.4,54.6,SLVT back to LVT down to 20% at a 15 ps margin (29.0% before); 28.984 mW at 888 ps (sign-off power check alone)
closure-9,dwc_top,9_final,4.1,0.0,21.5,6.8,,,,,clock gates of one kind within 30 um share a tap (61 to 52 taps); taps capturing the stream inputs aim later (parser and result sideband +40 ps; result and beat gates +25 ps); flat at 800 ps on the flow's parasitics -1.7 ps on one slice path (requantize product); hold cells 8.8%
closure-10,dwc_slice,8_eco,18.2,0.0,28.9,13.1,0,0,3993.4,54.6,LVT recovery margin 20 ps; SLVT 20.0%; 28.985 mW at 888 ps
closure-10,dwc_top,9_final,12.5,0.0,22.2,9.5,,,,,gates share a tap within 40 um (49 taps); flat at 800 ps on the flow's parasitics +2.3 ps setup at SS and +1.9 ps hold at FF; hold cells 8.6%; top's own power 37.605 mW at 888 ps; estimated workload energy 2400.9 nJ
closure-11a,dwc_top,9_final,3.0,0.0,22.5,11.0,,,,,setup repair on global routes by sizing only: 1102 fewer buffers; top's own power 37.097 mW; flat at 800 ps -6.5 ps over 4 (parser); not taken
closure-11b,dwc_top,8_eco,4.1,0.0,22.4,6.1,,,,,setup repair on global routes ends at -20 ps: top's own power 36.851 mW; flat at 800 ps -5.2 ps over 5; not taken
closure-11c,dwc_slice,8_eco,8.3,0.0,28.9,13.1,0,0,,54.6,SLVT to 12% (and 7.5 ps at 7.7% with every cell that kept 20 ps on its own); not taken
closure-12,dwc_top,9_final,12.5,0.0,23.9,10.0,,,,,closure-10 with the top's LVT recovery at 20 ps (2867 data cells; SLVT 2.5% of cells); flat at 800 ps on the flow's parasitics +2.3 ps setup and +1.9 ps hold at FF; top's own power 37.456 mW; estimated workload energy 2398.5 nJ; the layout of release-10
ring-1,dwc_top_1250mhz,bench,,,,,,,,,the locked bench built with sign-off's simulator on the unchanged RTL at core periods 0.80/0.86/0.87/0.888 ns: reset_sweep (RTL) and resets (RTL as the mutant check reads it) fail at 0.80 and 0.86 ns (20.000 ns reset; ring cycles 1543 and 120) and pass at 0.87 and 0.888 ns; scratch builds outside the repository
release-10,dwc_slice,signoff,114.0,0.0,,12.6,0,0,3993.4,54.6,make signoff from a clean checkout of f57e1dc beside the lock; SIGNOFF PASS (28 checks) at 888 ps; 28.985 mW; IR 0.38%; not the release
release-10,dwc_slice_1250mhz,signoff,26.0,0.0,,12.6,0,0,3993.4,54.6,same layout at 800 ps; SIGNOFF OPEN on the bench's reset race (bench; coverage; mutants; gatesim); 32.040 mW; IR 0.42%
release-10,dwc_top,signoff,66.8,0.0,,2.1,0,0,4009.8,64.3,SIGNOFF FAIL on clocks (port registers 50.6 ps from their mean; at most 44.4) and OPEN on energy 2396.7 nJ (153.28 mW); make signoff 5 failed (both top configurations; clock report: slice ports 311.5 to 315.3 ps; top SRAM lead 54.1 ps; derated skew 119.8 ps; flat timing in both grades: hold -0.5 ps at FF); not the release
release-10,dwc_top_1250mhz,signoff,-15.0,,,2.1,0,0,4009.8,64.3,SIGNOFF FAIL on clocks (50.6 ps; at most 40) and OPEN on setup -15.0 over 5 (res_tready to popped_last); bench race; levels; energy 2395.4 nJ (169.51 mW); flat setup -26.5 over 15
closure-13,dwc_top,9_final,0.9,0.0,21.8,6.7,,,,,closure-12 with every skewed tap at +25 ps; sign-off clocks and slack only: clocks pass in both grades; setup +8.7 ps at 800 ps and +74.9 ps at 888 ps; hold -1.5 ps at FF on act_tdata[21] to the parser; top's own power 37.328 mW; no clock report or flat timing
closure-14,dwc_top,9_final,0.9,0.0,8.0,4.6,,,,,closure-13 with the routed hold margin at 15 ps; sign-off clocks and slack of dwc_top_1250mhz only: clocks pass; setup +8.1 ps; hold still -1.6 ps at FF on act_tdata[21] to u_parser.any_live (2 endpoints); no clock report or flat timing
closure-15,dwc_top,9_final,4.8,0.0,23.4,7.1,0,0,4293.7,65.2,release-9's flow with useful skew at +25 ps on the stream-input taps and LVT recovery at both levels (slice 20% SLVT; top SLVT 3.5%); the trunk rounded to a fourth buffer (junction 128.9 ps against 116.4) and the slice ports landed 10.2 ps late with no swaps left; flow timing at 800 ps only
closure-16,dwc_top,signoff,4.9,0.0,,6.7,0,0,4258.6,65.1,closure-15 with the trunk adding a buffer only while the registers stay at or under its target (three buffers) and the routed stage's hold check on sign-off's reading (no end under 4 ps); sign-off slack and clocks in both grades: 800 ps setup +4.9 ps and hold +6.7 ps; 888 ps setup +84.2 ps; clocks pass; top's own power 38.687 mW; clock report 21 of 22 (derated skew 106.6 ps; slice ports 301.9 to 302.7 ps); flat timing passes in both grades (+0.7 ps setup at 800 ps; +6.7 ps hold at FF)
closure-17,dwc_top,9_final,-6.6,-16.1,18.4,7.6,0,0,4027.5,64.9,closure-16 with gates of one kind within 40 um sharing a tap (as in release-10); the slice ports land (-14.1 to -0.1 ps) but 800 ps setup on the flow's parasitics -6.6 ps against +10.5 and hold cells 9.3%; not read by sign-off
closure-18,dwc_top,9_final,-5.9,-24.2,13.8,11.0,0,0,4170.9,65.0,closure-16 with the register and gate chains padded with BUFx4 in place of BUFx12; taps landed up to 65.8 ps early and the hold cells took 12.8% of the cell area (over 10%); the hold check mended two ends (+0.3 and +3.9 ps) with a cell each; not read by sign-off
closure-19,dwc_top,signoff,3.9,0.0,,6.7,0,0,4257.3,65.1,closure-16 with the taps below a skewed gate landing as late as the gate and the tree builder's skew limit at 12 ps (which it did not meet: the parser's check tap kept 22.9 ps); 800 ps setup +3.9 ps and hold +6.7 ps; top's own power 38.613 mW; clock report 21 of 22 (derated skew 107.7 ps); flat timing at 800 ps -0.4 ps over 1 endpoint
closure-20,dwc_top,signoff,9.0,0.0,,7.4,0,0,4235.4,65.1,closure-19 (skew limit back at 25 ps) with the parser's check tap aiming +15 ps; 800 ps setup +9.0 ps and hold +7.4 ps; 888 ps setup +76.4 ps; top's own power 38.553 mW; clock report 21 of 22 (derated skew 102.4 ps; earliest flop 11.6 ps early below the gather's queue gate); flat timing passes (+5.5 ps setup at 800 ps; +8.5 ps hold at FF); flow's own reading -2.9 ps on scan_out[20]
closure-21,dwc_top,signoff,11.7,0.0,,7.4,0,0,4050.9,64.9,closure-20 with the repair on global routes mending only misses over 30 ps (1798 rebuffers in place of 3364); 800 ps setup +11.7 ps and hold +7.4 ps; 888 ps setup +93.4 ps; clocks pass; top's own power 37.849 mW (about 2404.6 nJ with the slices); clock report 22 of 22 (derated skew 95.9 ps); flat timing passes (+5.8 ps setup at 800 ps; +7.9 ps hold at FF); hold cells 9.0%; the flow of the release
closure-22,dwc_top,signoff,8.7,0.0,,5.6,0,0,4256.1,65.1,closure-20 with routed corrections for the early taps below clock gates (scripts/tap_offsets.py --scope team-early on closure-20's arrivals); 800 ps setup +8.7 ps and hold +5.6 ps; top's own power 38.868 mW; clock report 22 of 22 (derated skew 95.3 ps); flat timing passes (+7.1 ps setup at 800 ps; +4.4 ps hold at FF); not in the release flow
closure-23,dwc_top,9_final,1.8,0.0,24.6,10.8,0,0,4269.0,65.1,closure-20 with every skewed tap at +20 ps; flow timing only; not read by sign-off
closure-24,dwc_top,9_final,0.9,0.0,15.4,11.0,0,0,4006.1,64.9,closure-22 with closure-21's repair margin on global routes; hold cells 9.2%; flow timing only; not read by sign-off
release-11,dwc_slice,signoff,114.0,0.0,,12.6,0,0,3993.4,54.6,make signoff from a clean checkout of e4ef8e4 beside the lock (84 min); SIGNOFF PASS (28 checks) at 888 ps; 28.985 mW; not a release
release-11,dwc_slice_1250mhz,signoff,26.0,0.0,,12.6,0,0,3993.4,54.6,same layout at 800 ps; SIGNOFF OPEN on the bench's reset race (bench; coverage; mutants; gatesim); 32.04 mW
release-11,dwc_top,signoff,58.5,0.0,,7.6,0,0,4114.4,,SIGNOFF OPEN on energy 2395.3 nJ (153.19 mW); its placement was made anew with the slice's LVT-recovered views where closure-16 to closure-24 had kept release-9's; the trunk took no buffer (registers at 499.4 ps on the estimate) and the tree came out early; make signoff 4 failed: dwc_top_1250mhz; clock report (derated skew 107.4 ps; fabric flops from 428.8 ps); flat timing at 800 ps (-32.0 ps over 21); top hold cells 10.3%; not the release
release-11,dwc_top_1250mhz,signoff,-29.5,,,7.6,0,0,4114.4,,SIGNOFF FAIL on slack: setup -29.5 ps over 12 endpoints (act_tuser[0] to u_parser.act_tready) with no pending row; OPEN on the bench race; levels; energy 2394.1 nJ (169.42 mW)
closure-25,dwc_top,9_final,-25.2,-267.0,23.7,9.4,0,0,4100.8,,release-11's placement with the trunk adding a buffer while the registers are more than 0.8 of a step under its target: two buffers (503.2 ps); slice ports landed from -14.1 to -0.1 ps; 800 ps setup -25.2 ps on the flow's parasitics on the parser's inputs; hold cells 10.6%; flow timing only
closure-26,dwc_top,9_final,6.5,0.0,22.7,9.6,0,0,4136.1,65.0,"closure-25's flow from a clean top build with the stream handshakes (act_tvalid, act_tready, act_tlast, act_tuser) and act_tdata[31:0] and [159:128] in the middle of the west pin window in place of its south end; top sign-off at 800 ps -6.2 ps over 1 endpoint (res_tready to u_gather.popped_last, placed in the south-west corner), parser inputs met; flat 800 ps -11.3 ps; clock report 19 of 22 (slice ports 305.9 and 305.5 ps, top SRAM lead 59.4 ps); own power 38.773 mW at 888 ps, 2,419.1 nJ; 611 landing swaps; flow built with 8 threads"
closure-27,dwc_top,9_final,-14.5,-24.5,24.9,11.1,0,0,3915.6,64.8,"closure-26 with the padding common to every chain (3 buffers, one kept) moved into the trunk after the trim, no rebalance; own power 37.504 mW, 2,399.3 nJ; the slice H, whose chain keeps BUFx12f, lost less delay than the BUFx12 chains and came out 21.5 ps late after 5 swaps: slice ports 309.5 to 311.8 ps in the clock report; top sign-off at 800 ps -7.1 ps (popped_last); flat 800 ps -15.7 ps"
closure-28,dwc_top,9_final,8.6,0.0,24.2,9.7,0,0,3987.3,64.9,"closure-26 with the result handshakes (res_tvalid, res_tready, res_tlast, res_tuser) in the middle of the east window too; top sign-off at 800 ps +4.1 ps, hold +7.4 ps; clock report 22 of 22; flat 800 ps passes; top hold cells 9.8% by check-shares; own power 38.054 mW at 888 ps, 2,407.9 nJ over the bar; 442 landing swaps"
closure-29,dwc_top,9_final,2.3,0.0,19.6,9.8,0,0,3915.4,64.8,"closure-28 with the common padding taken after the first balance (1 buffer, one kept) and the chains balanced again to the lowered target; slice ports landed 6.7 ps late; flow timing only"
closure-30,dwc_top,9_final,-16.2,-112.4,13.6,1.1,0,0,3870.0,64.7,"closure-28 with the common padding taken after the trim (3 buffers, none kept), the target lowered by the registers' fall (64.6 ps) and the chains balanced and trimmed again; 9 trunk buffers; the slice H came out 32.4 ps late and the landing had 3 swaps: -17.5 ps left; res_tready paths -16.2 ps on the flow's reading; flow timing only"
closure-31,dwc_top,9_final,2.8,0.0,19.5,10.5,0,0,3918.8,64.8,"closure-30 with the trunk aimed at 500 ps in place of 515 and the slice H at 300 ps in place of 304; 237 landing swaps; own power 35.850 mW, 2,373.4 nJ under the bar; top sign-off at 800 ps -2.0 ps (res_tready to popped_last, placed in the centre channel); flat 800 ps -2.9 ps; clock report 21 of 22 (fabric flops from 428.9 ps derated)"
closure-32,dwc_top,9_final,8.1,0.0,19.6,10.9,0,0,3977.3,64.8,"closure-28 with the trunk at 500 ps and the slice H at 300 ps, no common padding; 156 landing swaps; top sign-off at 800 ps +4.8 ps, hold +0.1 ps; own power 37.377 mW, 2,397.3 nJ; clock report 21 of 22 (derated skew 106.3 ps, u_parser.check_rank to u_gather.g_queue data); flat 800 ps -0.1 ps"
closure-33,dwc_top,9_final,-20.8,-405.0,16.2,4.0,0,0,3856.8,64.7,"closure-31 with gates of one kind within 40 um sharing a tap; -20.8 ps at 800 ps on the flow's reading; left out, not read by sign-off"
closure-34,dwc_top,9_final,-7.1,-18.8,25.7,11.1,0,0,4073.0,64.9,"closure-31 with u_gather.popped and popped_last in a 7 x 12 um fence beside the staging SRAM that faces res_tready; 1,131 hold buffers at global route, -7.1 ps at the parser's inputs on the flow's reading; not read by sign-off"
closure-35,dwc_top,9_final,-20.0,-127.2,12.4,-0.9,0,0,3878.5,64.7,"closure-34 with the fabric taps leading by 10 ps in place of 6: top sign-off at 800 ps +8.7 ps, hold +2.5 ps, at 888 ps +82.1 ps; clock report 22 of 22; flat timing passes at 888 and 800 ps; top hold cells 8.4% by check-shares; own power 35.670 mW at 888 ps (2,370.6 nJ) and 39.498 mW at 800 ps (about 2,369.3 nJ with the slice's 800 ps power of release-11); 138 landing swaps, 638 chain buffers (136 SLVT); the flow's 9_final line reads the port paths against a reference register chosen before its extraction (8_eco read +2.5 ps); the flow of the release commit"
closure-36,dwc_top,9_final,-0.0,-0.0,22.4,9.8,0,0,3853.0,64.7,"closure-35 without the result-flag fence: top sign-off at 800 ps -7.0 ps (res_tready to popped_last); flat 800 ps -5.4 ps; clock report 22 of 22; own power 35.664 mW, 2,370.5 nJ"
release-12,dwc_slice,signoff,114.0,0.0,,12.6,0,0,3993.4,54.6,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of 78c7b80 beside the lock (87 minutes, flow at 4 threads): SIGNOFF PASS (28); 28.985 mW; at 800 ps SIGNOFF OPEN on the locked bench's reset race alone, setup +26.0 ps, 32.040 mW; release 1.4"
release-12,dwc_top,signoff,82.1,0.0,,2.5,0,0,3878.5,64.7,"SIGNOFF PASS (29) with the energy goal: 2,370.6 nJ (151.61 mW, 4.52 pJ per pixel) against 2,378.34 nJ; the same top as closure-35 (identical routed DEF); every project check passes: flat timing +66.3 / +1.7 ps at 888 ps and +7.6 / +1.7 ps at 800 ps, clock report 22 of 22 (derated skew 92.7 ps), top hold cells 8.4%; make signoff 0 failed; release 1.4"
release-12,dwc_top_1250mhz,signoff,8.7,0.0,,2.5,0,0,3878.5,64.7,"SIGNOFF OPEN on the locked bench's reset race (bench, coverage, mutants, gatesim) and the levels check that reads the open slice run; slack, clocks, power, IR (1.91%) and goals pass: 2,369.3 nJ (167.66 mW); release 1.4"
closure-37,dwc_top,7_route,-158.4,-349.6,5.3,-2.7,0,0,3779.0,64.6,"first layout of the mended RTL, act_tready and res_tvalid gated by the core synchronizer; res_tready to the third result gate, moved beside the junction (registers spread 80 um), -158.4 ps; port valid register 290 um from its pin; stopped before the routed repair"
closure-38,dwc_top,6_cts,-131.6,-3698.5,9.4,6.0,,,,64.6,"result gates kept at their registers, port valid register in the result fence; the core synchronizer in the middle of the die gives res_tvalid 416 ps against 285 ps (-131.6 ps after the tree); stopped"
closure-39,dwc_top,9_final,6.1,0.0,17.7,6.9,0,0,3855.7,64.7,"port synchronizers at both stream pins, logic reset one register behind the core synchronizer: top sign-off +6.2 / +6.6 ps at 800 ps (clocks pass), +67.7 / +6.6 ps at 888 ps, own power 34.658 mW; flat +10.0 / +3.2 ps at 800 ps; clock report 20 of 22 (slice clock ports 294.0 and 294.5 ps, the trim took the slice H's last chain buffer)"
closure-40,dwc_top,9_final,16.9,0.0,16.2,6.7,0,0,3838.4,64.7,"the trim keeps a chain's last buffer: top sign-off +17.5 / +2.0 ps at 800 ps (clocks pass), +83.3 / +2.0 ps at 888 ps, own power 34.798 mW (2,356.9 nJ with the slice's 28.985 mW); flat +15.2 / +5.3 ps at 800 ps and +78.2 / +5.3 ps at 888 ps; clock report 22 of 22 (slice clock ports 300.7 to 303.7 ps, derated skew 98.2 ps)"
release-13,dwc_slice,signoff,114.0,0.0,,12.6,0,0,3993.4,54.6,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of b0af84a beside the lock (109 minutes, flow at 4 threads): SIGNOFF PASS (28); 28.985 mW, the same slice layout as release-12; at 800 ps SIGNOFF OPEN on the bench's reset_sweep race alone, setup +26.0 ps, 32.040 mW; release 1.5"
release-13,dwc_top,signoff,83.3,0.0,,2.0,0,0,3838.4,64.7,"SIGNOFF PASS (30) with the energy goal and the planted crossing fault: 2,357 nJ (150.74 mW, 4.50 pJ per pixel) against 2,378.34 nJ; the same top DEF as closure-40; every project check passes: flat timing +78.2 / +5.3 ps at 888 ps and +15.2 / +5.3 ps at 800 ps, clock report 22 of 22 (derated skew 98.2 ps), top hold cells 7.5%; make signoff 0 failed; release 1.5"
release-13,dwc_top_1250mhz,signoff,17.5,0.0,,2.0,0,0,3838.4,64.7,"SIGNOFF OPEN on the bench's reset race (reset_sweep; resets on the netlists and in the mutant check's RTL) and the levels check that reads the open slice run; slack, clocks, power, IR (1.91%), goals and the planted fault pass: 2,356 nJ (166.69 mW); release 1.5"
lanes-3,dwc_top,bench,,,,,,,,,make lanes-bench at c2de3b3: 12 of 12 bench runs pass at 6 lanes (23273 px/kcycle; goal 22800) and at 7 (26947; goal 26600); no synthesis
lanes-3,dwc_top,bench,,,,,,,,,make lanes-fault at c2de3b3: look-ahead load taken in every cycle but an emit (rtl/dwc_slice.sv:261) at 6 lanes; 10 of 12 runs fail with mismatches at the result port (all but reset_sweep and tlast_clear); at 7 lanes the same 10

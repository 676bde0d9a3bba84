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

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

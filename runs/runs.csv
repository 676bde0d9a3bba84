run,level,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ss_ps,hold_wns_ff_ps,overflow,router_violations,cell_area_um2,utilization_pct,note
slice-route-1,dwc_slice,7_route,-10.8,-64.9,14.7,8.6,0,283,3849,53.4,twice-width M4 pins broke the width table at 281 places; stacked SRAMs 2 spacing markers
slice-route-2,dwc_slice,9_final,-10.8,-39.1,23.3,9.2,0,0,3849,53.5,pins at layer width and SRAMs 0.54 um apart; whole sign-off 1: FAIL
slice-eco-1,dwc_slice,9_final,5.4,0.0,20.6,9.3,0,0,3854,53.5,ECO with port buffers and SLVT on the worst paths; M5 straps at 2.7 um; port buffers left the port name on the inner net
slice-eco-2,dwc_slice,9_final,4.3,0.0,20.6,9.3,0,0,3854,53.5,port buffers keep the port net; failing groups pass with --only
top-cts-1,dwc_top,6_cts,-88.8,-95.0,14.4,-1.5,,,3365,,trunk of 9 buffers; hold buffers 12.6% of cell area; not routed

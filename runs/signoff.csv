name,figure,value
dwc_slice,bench_pixels_per_kcycle,31871
dwc_slice,bench_pixels_per_kcycle_w16,31148
dwc_slice,bench_pixels_per_kcycle_w8,21671
dwc_slice,cell_area_um2,3853.86
dwc_slice,core_area_um2,12519.5
dwc_slice,die_area_um2,13017.9
dwc_slice,excepted_endpoints,0
dwc_slice,exceptions,4
dwc_slice,hold_slack_ns,0.009134
dwc_slice,period_ns,0.888
dwc_slice,power_mw,29.7745
dwc_slice,setup_slack_ns,0.011463
dwc_slice,synth_cells,20084
dwc_slice,timed_endpoints,16222
dwc_slice,wire_length_um,153120

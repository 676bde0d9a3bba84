name,figure,value
dwc_slice,bench_pixels_per_kcycle,31869
dwc_slice,bench_pixels_per_kcycle_w16,31148
dwc_slice,bench_pixels_per_kcycle_w8,21671
dwc_slice,cell_area_um2,3822.85
dwc_slice,core_area_um2,12519.5
dwc_slice,die_area_um2,13017.9
dwc_slice,excepted_endpoints,0
dwc_slice,exceptions,5
dwc_slice,hold_slack_ns,0.012253
dwc_slice,period_ns,0.888
dwc_slice,power_mw,28.5685
dwc_slice,setup_slack_ns,0.05036
dwc_slice,synth_cells,20112
dwc_slice,timed_endpoints,12376
dwc_slice,wire_length_um,148684
dwc_top,bench_pixels_per_kcycle,31869
dwc_top,bench_pixels_per_kcycle_w16,31148
dwc_top,bench_pixels_per_kcycle_w8,21671
dwc_top,cell_area_um2,4187.39
dwc_top,core_area_um2,95895.1
dwc_top,die_area_um2,97319.9
dwc_top,energy_per_pixel_pj,4.51158
dwc_top,excepted_endpoints,480
dwc_top,exceptions,17
dwc_top,hold_slack_ns,0.007145
dwc_top,max_delays_ns,0.888
dwc_top,period_ns,0.888
dwc_top,power_mw,151.273
dwc_top,setup_slack_ns,0.026867
dwc_top,synth_cells,13352
dwc_top,timed_endpoints,19003
dwc_top,wire_length_um,581151
dwc_top_eco,bench_pixels_per_kcycle,31869
dwc_top_eco,bench_pixels_per_kcycle_w16,31148
dwc_top_eco,bench_pixels_per_kcycle_w8,21671
dwc_top_eco,cell_area_um2,3980.53
dwc_top_eco,core_area_um2,95895.1
dwc_top_eco,die_area_um2,97319.9
dwc_top_eco,excepted_endpoints,480
dwc_top_eco,exceptions,17
dwc_top_eco,hold_slack_ns,0.006005
dwc_top_eco,max_delays_ns,0.888
dwc_top_eco,period_ns,0.888
dwc_top_eco,power_mw,168.905
dwc_top_eco,setup_slack_ns,0.023367
dwc_top_eco,synth_cells,13295
dwc_top_eco,timed_endpoints,18989
dwc_top_eco,wire_length_um,571063

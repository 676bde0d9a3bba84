name,figure,value
dwc_slice,bench_pixels_per_kcycle,31869
dwc_slice,bench_pixels_per_kcycle_w16,31148
dwc_slice,bench_pixels_per_kcycle_w8,21671
dwc_slice,cell_area_um2,3993.36
dwc_slice,core_area_um2,12519.5
dwc_slice,die_area_um2,13017.9
dwc_slice,excepted_endpoints,0
dwc_slice,exceptions,5
dwc_slice,hold_slack_ns,0.012629
dwc_slice,period_ns,0.888
dwc_slice,power_mw,28.9845
dwc_slice,setup_slack_ns,0.113991
dwc_slice,synth_cells,21344
dwc_slice,timed_endpoints,12376
dwc_slice,wire_length_um,152698
dwc_slice_1250mhz,bench_pixels_per_kcycle,31869
dwc_slice_1250mhz,bench_pixels_per_kcycle_w16,31148
dwc_slice_1250mhz,bench_pixels_per_kcycle_w8,21671
dwc_slice_1250mhz,cell_area_um2,3993.36
dwc_slice_1250mhz,core_area_um2,12519.5
dwc_slice_1250mhz,die_area_um2,13017.9
dwc_slice_1250mhz,excepted_endpoints,0
dwc_slice_1250mhz,exceptions,5
dwc_slice_1250mhz,hold_slack_ns,0.012629
dwc_slice_1250mhz,period_ns,0.8
dwc_slice_1250mhz,power_mw,32.0403
dwc_slice_1250mhz,setup_slack_ns,0.025991
dwc_slice_1250mhz,synth_cells,21344
dwc_slice_1250mhz,timed_endpoints,12376
dwc_slice_1250mhz,wire_length_um,152698
dwc_top,bench_pixels_per_kcycle,31869
dwc_top,bench_pixels_per_kcycle_w16,31148
dwc_top,bench_pixels_per_kcycle_w8,21671
dwc_top,cell_area_um2,3838.42
dwc_top,core_area_um2,95895.1
dwc_top,die_area_um2,97319.9
dwc_top,energy_per_pixel_pj,4.49554
dwc_top,excepted_endpoints,488
dwc_top,exceptions,17
dwc_top,hold_slack_ns,0.001995
dwc_top,max_delays_ns,0.888
dwc_top,period_ns,0.888
dwc_top,power_mw,150.736
dwc_top,setup_slack_ns,0.083316
dwc_top,synth_cells,13344
dwc_top,timed_endpoints,19043
dwc_top,wire_length_um,568194
dwc_top_1250mhz,bench_pixels_per_kcycle,31869
dwc_top_1250mhz,bench_pixels_per_kcycle_w16,31148
dwc_top_1250mhz,bench_pixels_per_kcycle_w8,21671
dwc_top_1250mhz,cell_area_um2,3838.42
dwc_top_1250mhz,core_area_um2,95895.1
dwc_top_1250mhz,die_area_um2,97319.9
dwc_top_1250mhz,energy_per_pixel_pj,4.49286
dwc_top_1250mhz,excepted_endpoints,488
dwc_top_1250mhz,exceptions,17
dwc_top_1250mhz,hold_slack_ns,0.001995
dwc_top_1250mhz,max_delays_ns,0.8
dwc_top_1250mhz,period_ns,0.8
dwc_top_1250mhz,power_mw,166.69
dwc_top_1250mhz,setup_slack_ns,0.017485
dwc_top_1250mhz,synth_cells,13344
dwc_top_1250mhz,timed_endpoints,19043
dwc_top_1250mhz,wire_length_um,568194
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

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
flow_start
set ::clock_tree_built 1
corners_load 6_cts
source flow/$::block/eco.tcl
set_propagated_clock [all_clocks]
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer) -clock $::routing(min_layer)-$::routing(max_layer)

# GLOBAL ROUTE
# The router writes a congestion report only when there is congestion, so an
# old one would be counted again.
file delete -force $::build_dir/reports/7_route_global.congestion.rpt
route_global 7_route_global
estimate_parasitics -global_routing
corners_report_timing 7_route_global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
# No electrical repair here: on global routes the repair also buffers nets
# over the slices for sharper edges, which no limit asks for, and took 11,508
# buffers that crowded the west end of the channel past routing.
repair_recover_hold $::eco(recovery_setup_window) $::eco(recovery_hold_margin)
repair_timing -setup -skip_pin_swap -setup_margin $::eco(route_setup_margin)
set before [repair_instance_names]
unset_dont_use [get_lib_cells $::eco(hold_cells)]
repair_hold $::eco(hold_margin)
repair_report_hold 7_route $before $::eco(max_buffer_share)
detailed_placement
global_connect
global_route -end_incremental
route_report_overflow 7_route_repair
estimate_parasitics -global_routing
corners_report_timing 7_route_repair

# DETAILED ROUTE
detailed_route -output_drc $::build_dir/reports/7_route.drc.rpt -droute_end_iter $::routing(end_iteration) -verbose 1
route_report_violations 7_route

# REPORTS
flow_check_supplies
flow_report_utilization 7_route
flow_save 7_route
route_extract 7_route
corners_report_timing 7_route

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
flow_start
set ::clock_tree_built 1
corners_load 7_route
source flow/$::block/eco.tcl
set_propagated_clock [all_clocks]
read_spef $::build_dir/7_route.spef

# No ECO on the routed top for now. A buffer at every port that meets logic
# took 1,464 buffers and 6,889 nets to route again, which left 213 router
# markers and 99 shorts that stopped the extraction.
corners_report_timing 8_eco_before
repair_report_hold 8_eco [repair_instance_names] $::eco(max_buffer_share)

# REPORTS
flow_check_supplies
flow_report_utilization 8_eco
flow_save 8_eco
route_extract 8_eco
corners_report_timing 8_eco

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
flow_start
set ::clock_tree_built 1
corners_load 8_eco
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows is filled, because the kit's deck checks the wells
# and implants across the rows.
filler_placement $::kit(fill_cells)
global_connect
check_placement -verbose
flow_check_supplies

# RESULTS
flow_report_utilization 9_final
flow_save 9_final
write_sdc $::build_dir/9_final.sdc
route_extract 9_final
corners_report_timing 9_final
clock_report_tree 9_final ss
clock_report_tree 9_final ff

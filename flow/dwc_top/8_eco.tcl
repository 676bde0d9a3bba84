source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
flow_start
set ::clock_tree_built 1
corners_load 7_route
source flow/$::block/eco.tcl
set_propagated_clock [all_clocks]
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer) -clock $::routing(min_layer)-$::routing(max_layer)
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/7_route.spef
}
corners_report_timing 8_eco_before

# REPAIR ON THE ROUTED TOP
# Setup, hold and slew are mended on extracted parasitics, a few nets at a
# time, and each round is routed and extracted again. The port buffers and
# their nets stay as placed.
lassign [repair_worst_slacks] setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps before repair" $setup $hold]
set before [repair_instance_names]
# The delay cells serve the hold pass only: the routed repair also buffers
# long nets for slew, and a delay cell chosen there to drive the slices'
# test_mode pins gave them 379 ps against their 320 ps limit at sign-off
# (run top-tree-c), where the constant net shows no slew to the flow.
file delete -force $::build_dir/reports/8_eco.drc.rpt
if {[info commands pnr_repair_routed] ne ""} {
  pnr_repair_routed $::eco(eco_setup_margin) $::eco(eco_hold_margin) $::platform_dir/rcx_patterns.rules \
    [list -output_drc $::build_dir/reports/8_eco.drc.rpt -droute_end_iter $::routing(end_iteration)] \
    $::eco(hold_cells)
} else {
  puts "eco: the place and route tool has no repair on routed layouts, so none is made"
}
repair_report_hold 8_eco $before $::eco(max_buffer_share)
lassign [repair_worst_slacks] setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps after repair" $setup $hold]
global_connect

# REPORTS
route_report_violations 8_eco
flow_check_supplies
flow_report_utilization 8_eco
flow_save 8_eco
route_extract 8_eco
corners_report_timing 8_eco

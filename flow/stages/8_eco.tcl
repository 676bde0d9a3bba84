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
read_spef $::build_dir/7_route.spef
corners_report_timing 8_eco_before

# REPAIR
# Only new and resized cells move, and only the nets on them are routed again.
lassign [repair_worst_slacks] setup hold
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits_broken [regexp {VIOLATED} $limits]
puts [format "eco: setup %.1f ps, hold %.1f ps, limits %s" $setup $hold [expr {$limits_broken ? "broken" : "met"}]]
set state [repair_placement_state]
global_route -start_incremental
set ports [repair_port_buffers $::eco(port_buffer)]
if {$setup < $::eco(eco_setup_margin) || $hold < 0 || $limits_broken || $ports > 0} {
  repair_design
  repair_timing -setup -setup_margin $::eco(eco_setup_margin)
  repair_swap_to_slvt $::eco(slvt_paths)
  set before [repair_instance_names]
  repair_timing -hold -hold_margin $::eco(eco_hold_margin)
  repair_report_hold 8_eco $before $::eco(max_buffer_share)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $state [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  repair_unroute_touched $state
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/8_eco.drc.rpt -droute_end_iter $::routing(end_iteration) -verbose 1
} else {
  global_route -end_incremental
  repair_report_hold 8_eco [repair_instance_names] $::eco(max_buffer_share)
}
if {[info exists ::eco(slvt_share)]} {
  repair_recover_lvt [expr {[info exists ::eco(lvt_margin)] ? $::eco(lvt_margin) : $::eco(eco_setup_margin)}] \
    $::eco(slvt_share)
}
route_report_violations 8_eco

# REPORTS
flow_check_supplies
flow_report_utilization 8_eco
flow_save 8_eco
route_extract 8_eco
corners_report_timing 8_eco

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl
flow_start
corners_load 5_place
source flow/$::block/clock.tcl
source flow/$::block/eco.tcl
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer)

# CLOCK TREE
# The SRAM clock pins stay off the tree while it is built, because the
# builder would balance them on a macro tree of their own.
set detached [clock_detach_macros $::clock(early_sinks)]
set blocks {}
if {[info exists ::clock(block_sinks)]} {
  set blocks [clock_detach_macros $::clock(block_sinks)]
}
set_wire_rc -clock -layer $::clock(wire_layer)
clock_tree_synthesis -root_buf $::clock(root_buffer) -buf_list $::clock(buffers) {*}[clock_tool_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK AND HARDENED BLOCKS
if {[info exists ::clock(trunk_target)]} {
  clock_add_trunk $::clock(trunk_target) $::clock(trunk_buffer) ss
}
if {[llength $blocks]} {
  clock_attach_blocks $blocks $::clock(block_port) $::clock(trunk_buffer) ss
}

# EARLY SRAM CLOCKS
clock_attach_early $detached $::clock(early_by) $::clock(early_buffer) $::clock(early_reach) ss
global_connect
detailed_placement
estimate_parasitics -placement
clock_report_tree 6_cts_tree ss

# TIMING REPAIR
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
corners_report_timing 6_cts_tree

repair_timing -setup -skip_pin_swap -setup_margin $::eco(setup_margin)
set before [repair_instance_names]
repair_timing -hold -hold_margin $::eco(hold_margin)
repair_report_hold 6_cts $before $::eco(max_buffer_share)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow_check_constraints
flow_check_supplies
clock_report_tree 6_cts ss
clock_report_tree 6_cts ff
corners_report_timing 6_cts
flow_report_utilization 6_cts
flow_save 6_cts

source flow/lib/common.tcl
source flow/lib/repair.tcl
flow_start
flow_load 4_global_place
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer)
estimate_parasitics -placement

# PORT BUFFERS
# A block that sets a port buffer gets one at each signal port before repair,
# and its port nets are kept from later repairs, which would otherwise hang
# other loads on the port again.
if {[info exists ::place(port_buffer)]} {
  repair_port_buffers $::place(port_buffer)
  repair_keep_port_nets
}

# A block may hold the buffers of some ports in a fence of the floorplan,
# beside the registers that the fence already holds.
if {[info exists ::place(fenced_ports)]} {
  lassign $::place(fenced_ports) fence patterns
  repair_fence_port_buffers $fence $patterns
}

# ELECTRICAL REPAIR
# Buffers the scan enable and other wide nets, and mends slew and load.
repair_design
flow_report_timing 5_place_design

# SETUP REPAIR
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow_check_constraints
flow_report_timing 5_place
flow_report_utilization 5_place
flow_save 5_place

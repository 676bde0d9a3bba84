source flow/lib/common.tcl
flow_start
flow_load 4_global_place
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer)
estimate_parasitics -placement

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

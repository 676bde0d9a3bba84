source flow/lib/common.tcl
source flow/lib/scan.tcl
flow_start
flow_load 3_scan
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::place(density) -skip_io

# SCAN STITCH
set record [scan_stitch $::scan(chains) $::scan(excluded) $::scan(no_chain_end) $::scan(max_length) $::scan(band)]
scan_write_record $record $::build_dir/reports/scan_chains.txt

# SPARE CELLS
source flow/lib/spares.tcl
spares_place

# CHECKS
estimate_parasitics -placement
flow_check_constraints
flow_check_macros
flow_check_supplies
flow_report_timing 4_global_place
flow_save 4_global_place

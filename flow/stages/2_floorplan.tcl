source flow/lib/common.tcl
source flow/lib/floorplan.tcl
flow_start

flow_read_kit
read_verilog [flow_env NETLIST]
link_design $::block
flow_read_constraints
set_dont_use $::kit(dont_use)

source flow/$::block/floorplan.tcl

flow_check_macros
flow_check_supplies
flow_report_utilization 2_floorplan
flow_save 2_floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl
flow_start
flow_load 2_floorplan

scan_swap_flops $::scan(excluded)
global_connect

flow_check_supplies
flow_save 3_scan

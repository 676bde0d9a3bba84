source flow/lib/common.tcl
flow_start

# NETLIST AS A DEF
# The synthesized netlist, linked and written unplaced, stands in the final
# DEF for the checks that read only the netlist, such as the crossings check
# on a planted fault. The die has about the floorplan's size.
flow_read_kit
read_verilog [flow_env NETLIST]
link_design $::block
initialize_floorplan -die_area {0 0 440 220} -core_area {1.08 1.08 438.92 218.92} -site asap7sc7p5t
write_def $::build_dir/9_final.def

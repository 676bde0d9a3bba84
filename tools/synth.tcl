# gatesyn script: synth.tcl BLOCK OUT_DIR SDC BLACKBOXES RTL_FILES
lassign $argv block out_dir sdc blackboxes
set rtl_files [lrange $argv 4 end]

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# SLVT is held under a third of the cells, so its leakage is priced well above the default.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN
set read_args [list -top $block]
foreach box $blackboxes {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$rtl_files

# The sign-off's register check pairs every RTL register with a netlist
# flop, so registers are neither dropped, merged nor complemented.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $block
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
report_checks -path_count 5 >> $out_dir/paths.rpt

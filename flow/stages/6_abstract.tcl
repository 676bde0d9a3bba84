source flow/lib/common.tcl
flow_start
flow_read_kit
read_db $::build_dir/5_place.odb

# The timing model would count the clock port's driver into every arc, so it
# is written from the functional constraints without their driving cells.
set channel [open $::block_sdc]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $::build_dir/abstract.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
read_sdc $model_sdc
source $::platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_abstract_lef -bloat_occupied_layers $::build_dir/$::block.lef
write_timing_model -library_name ${::block}_slow $::build_dir/$::block.lib

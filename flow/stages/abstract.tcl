source flow/lib/common.tcl
source flow/lib/corners.tcl
flow_start
set view [flow_env VIEW]

# ABSTRACT
if {$view eq "lef"} {
  flow_read_kit
  read_db $::build_dir/9_final.odb
  write_abstract_lef -bloat_occupied_layers $::build_dir/$::block.lef
  exit
}

# PARASITICS
# The models and constraints below read the SPEF that the hand-off ships,
# extracted with the kit's via resistances as sign-off extracts.
set spef $::build_dir/$::block.spef
if {![file isfile $spef] || [file size $spef] == 0} {
  error "abstract: $spef is missing or empty"
}

# CONSTRAINTS OF EACH MODE
# Written from the routed database with both corners of the final stage and
# the grade's constraints of the mode, which hold scan_en and keep the SI arc
# off as sign-off does.
set name [flow_grade_name $::block $::grade]
if {$view in {func shift}} {
  corners_read_kit {ss ff}
  read_db $::build_dir/9_final.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$::block.$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $::build_dir/$name.$view.sdc
  exit
}

# TIMING MODEL
# One corner a session, because with several loaded every model takes the
# slow clock to output. The model is written from the functional constraints
# of the session's grade without their driving cells, which it would count
# into every arc, and is named by grade and corner.
if {$view ni {ss tt ff}} {
  error "abstract: VIEW must be lef, func, shift, ss, tt or ff, not '$view'"
}
set model_name ${name}_$view
corners_read_kit [list $view]
read_db $::build_dir/9_final.odb
read_spef $spef
set channel [open $::block_sdc]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $::build_dir/abstract_$model_name.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $model_name $::build_dir/$model_name.lib

source flow/lib/common.tcl
flow_start

# ROUTED LAYOUT
read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::block_macro_lefs] {
  read_lef $lef
}
read_def $::build_dir/9_final.def

# VIA RESISTANCE
# The kit's technology LEF gives the cut layers no resistance. Each one takes
# the value of the kit's RC settings, as sign-off's extraction does, and a
# settings line that cannot be read stops the run.
set channel [open $::platform_dir/setRC.tcl]
set lines [split [read $channel] "\n"]
close $channel
set cuts {}
foreach line [lsearch -all -inline -glob $lines "set_layer_rc -via *"] {
  if {![regexp {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)\s*$} $line -> cut kilohms]} {
    error "parasitics: cannot read '$line' in the kit's RC settings"
  }
  set layer [[ord::get_db_tech] findLayer $cut]
  if {$layer eq "NULL"} {
    error "parasitics: the technology has no cut layer $cut"
  }
  $layer setResistance [expr {$kilohms * 1000.0}]
  lappend cuts $cut
}
foreach cut {V1 V2 V3 V4 V5 V6 V7} {
  if {$cut ni $cuts} {
    error "parasitics: the kit's RC settings give $cut no resistance"
  }
}
puts "parasitics: via resistance on [join $cuts { }]"

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/$::block.spef

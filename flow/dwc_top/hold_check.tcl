# HOLD AS SIGN-OFF READS IT
# Runs in OpenROAD, not in the layout tool. On a routed DEF, extracts the
# parasitics with each cut layer's resistance from the kit's RC settings, as
# sign-off's extraction does, loads the fast corner alone, as sign-off times
# each corner in a session of its own, and lists every functional hold end
# under the margin with the pins of its worst path. The layout tool's own
# timer read the parser's capture clock 15.6 ps earlier than sign-off at FF,
# and so the hold of act_tdata[21] 13.6 ps better (run closure-14).
#
# Environment: BLOCK, BUILD_DIR, DWC_GRADE as for the stages; HOLD_DEF the
# routed DEF; HOLD_OUT the list to write; HOLD_MARGIN in ps.
# The list has a line per end: endpoint, slack in ps, then the pins of the
# worst path from its start, tab-separated; its last line is 'END count'.
# Times are in the libraries' unit, ps.
source flow/lib/common.tcl
source flow/lib/corners.tcl
flow_start
set def [flow_env HOLD_DEF]
set out [flow_env HOLD_OUT]
set margin [flow_env HOLD_MARGIN]
if {$def eq "" || $out eq "" || ![string is double -strict $margin]} {
  error "hold check: HOLD_DEF, HOLD_OUT and HOLD_MARGIN must be set"
}

foreach lef [concat [list $::kit(tech_lef)] $::kit(cell_lefs) $::block_macro_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_libs FF] [corners_macro_libs ff]] {
  read_liberty $lib
}
read_def $def

# VIA RESISTANCE, as in the top's landing extraction
set channel [open $::platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts < 7} {
  error "hold check: the kit's RC settings give $cuts cut layers a resistance, not 7"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
set spef [file rootname $out].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::block_sdc
set_propagated_clock [all_clocks]

set channel [open $out w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set slack [get_property $path slack]
  set path_pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  puts $channel [join [concat [list [get_full_name [get_property $path endpoint]] [format %.2f $slack]] $path_pins] "\t"]
  incr count
}
puts $channel "END $count"
close $channel
puts "hold check: $count functional hold ends under $margin ps at FF"

source scripts/flat_load.tcl
set corner [lindex $flat(corners) 0]
set prefix $flat(out)/$flat(mode).$corner

flat_report_annotation

# SLACK
foreach scene [sta::scenes] {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "SLACK %s %s setup %.1f %.1f hold %.1f %.1f" $flat(mode) [$scene name] \
    $setup_wns $setup_tns $hold_wns $hold_tns]
}

# PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 10000 -slack_max 0 -format end -digits 1 > $prefix.setup_end.rpt
report_checks -path_delay min -group_path_count 10000 -slack_max 0 -format end -digits 1 > $prefix.hold_end.rpt
report_checks -path_delay min_max -group_path_count 20 -format end -digits 1 > $prefix.worst_end.rpt
puts "PATHS $prefix"

# SLICE PORTS
# The timer keeps no arrival at a hierarchical pin, so each slice port is
# timed at the cells on its net inside the slice: the loads of an input and
# the driver of an output. The wire of that net counts to the top's share.
proc flat_edge_times {command pin} {
  with_output_to_variable text { $command -digits 3 $pin }
  set times {}
  if {[regexp {\(clk \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
    foreach edge {rise fall} time [list $rise $fall] {
      # An edge without a check prints dashes.
      if {[string is double -strict $time]} {
        dict set times $edge $time
      }
    }
  }
  return $times
}

set report [open $prefix.slice_ports.rpt w]
set period [get_property [get_clocks clk] period]

# Port budgets count from the mean clock arrival at the slice's own
# registers, midway between early and late, as at the slice's level.
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $flat(slices)} continue
  set lib_cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $lib_cell] || [string match fakeram* $lib_cell]} continue
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    dict lappend arrivals $instance [expr {($early + $late) / 2.0}]
  }
}
foreach instance $flat(slices) {
  if {[dict exists $arrivals $instance]} {
    set times [dict get $arrivals $instance]
    puts $report [format "reference %s registers %d mean %.3f" $instance [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

set uncertainty ""
foreach instance $flat(slices) {
  foreach port [get_pins $instance/*] {
    set name [string range [get_full_name $port] [string length $instance/] end]
    set direction [get_property $port direction]
    set net [get_nets -quiet $instance/$name]
    set leaves {}
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {![get_property $pin is_hierarchical]} {
          lappend leaves $pin
        }
      }
    }
    set clocked 0
    foreach pin $leaves {
      set clocked [expr {$clocked || [sta::is_clock $pin]}]
    }
    if {$clocked} continue
    set timed 0
    foreach pin $leaves {
      set arrival [flat_edge_times report_arrival $pin]
      set required [flat_edge_times report_required $pin]
      set edges 0
      foreach edge {rise fall} {
        if {![dict exists $arrival $edge] || ![dict exists $required $edge]} continue
        puts $report [format "%s %s %s %s %s %.3f %.3f" $direction $instance $name [get_full_name $pin] $edge \
          [dict get $arrival $edge] [dict get $required $edge]]
        incr edges
      }
      if {!$edges} continue
      incr timed
      # The timer has no query for the clock uncertainty, so it is read off
      # the path through the first timed input.
      if {$uncertainty eq "" && $direction eq "input"} {
        with_output_to_variable text { report_checks -path_delay max -through $pin -format full -digits 3 }
        regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
      }
    }
    if {!$timed} {
      puts $report "$direction $instance $name untimed"
    }
  }
}
if {$uncertainty ne ""} {
  puts $report [format "clock clk period %.3f uncertainty %.3f" $period [expr {abs($uncertainty)}]]
}
close $report
puts "SLICE PORTS $prefix.slice_ports.rpt"

source scripts/flat_load.tcl
set corner [lindex $flat(corners) 0]

# Before the top's tree is built, its clock is ideal.
if {!$flat(tree_built)} {
  unset_propagated_clock [all_clocks]
}
set limit [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 50.0}]

# CLASSES
# A path is named by where it starts and ends: a port of the top, an SRAM
# input, a crossing between the levels, or the unit that holds both ends.
proc path_level {name} {
  if {[regexp {^(u_slice[0-9])/} $name -> slice]} { return $slice }
  return top
}

proc path_class {start end} {
  foreach name [list $start $end] {
    if {[get_ports -quiet $name] ne ""} {
      regexp {^([a-z]+)_} $name -> group
      return "ports ${group}_*"
    }
  }
  set end_instance [get_property [get_pins $end] instance]
  set end_master [get_property $end_instance ref_name]
  if {[string match fakeram* $end_master] || [string match ICGx8DC* $end_master]} { return "sram inputs" }
  set start_level [path_level $start]
  set end_level [path_level $end]
  if {$start_level ne $end_level} { return "slice boundary" }
  set start_master [get_property [get_property [get_pins $start] instance] ref_name]
  if {$end_level ne "top"} {
    if {[string match fakeram* $start_master]} { return "slice line-buffer read" }
    foreach {pattern name} {*.u_lane.* "slice lanes" *.u_requantize.* "slice lanes" *u_window* "slice window" \
        *u_crossbar* "slice crossbar" *u_weight_store* "slice weight store" *u_line_buffer* "slice line buffer"} {
      if {[string match $pattern $end]} { return $name }
    }
    return "slice other"
  }
  foreach unit {parser gather scheduler distributor} {
    if {[string match u_$unit* $end]} { return "top $unit" }
  }
  return "top other"
}

# PATHS
# The worst path to every endpoint within the limit, split into its launch
# clock (late, once the top's tree is built) and the arrival at the start (after clock to output, or the
# port's outside delay), the cells and wires after it, and the capture
# clock's early arrival.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
# Pin queries can start a new search, which frees the path objects, so every
# path is read first and the clock pins are asked afterwards.
set rows {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set arrivals {}
  foreach point [get_property $path points] {
    # A point without a pin (the clock edge of an ideal clock) carries no delay.
    if {[catch {get_property $point pin} pin]} continue
    lappend arrivals [list [get_full_name $pin] [get_property $point arrival]]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture_name [expr {$capture_pin eq "NULL" || $capture_pin eq "" ? "" : [get_full_name $capture_pin]}]
  lappend rows [list $start $end $arrivals $capture_name [get_property $path slack] [get_property $path required]]
}

set out [open $flat(out)/classes.$flat(mode).$corner.tsv w]
puts $out "class\tslack_ps\tlaunch_clock_ps\tstart_ps\tcells_ps\twires_ps\tstages\tcapture_ps\trequired_ps\tstart\tend"
foreach row $rows {
  lassign $row start end arrivals capture_name slack required
  set class [path_class $start $end]
  if {[llength $arrivals] == 0} {
    error "no points on the path $start -> $end"
  }
  set launch [lindex $arrivals 0 1]
  set launch_clock ""
  if {$flat(tree_built) && [get_ports -quiet $start] eq ""} {
    foreach pin [get_pins -of_objects [get_property [get_pins $start] instance] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        set launch_clock [format %.1f [get_property $pin arrival_max_rise]]
      }
    }
  }
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous $launch
  foreach point [lrange $arrivals 1 end] {
    lassign $point name arrival
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
      incr stages
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  set capture [expr {$capture_name eq "" || !$flat(tree_built) ? "" : [format %.1f [get_property [get_pins $capture_name] arrival_min_rise]]}]
  puts $out [format "%s\t%.1f\t%s\t%.1f\t%.1f\t%.1f\t%d\t%s\t%.1f\t%s\t%s" $class $slack $launch_clock $launch \
    $cells $wires $stages $capture $required $start $end]
}
close $out
puts "CLASSES [llength $rows] endpoints within $limit ps in $flat(out)/classes.$flat(mode).$corner.tsv"

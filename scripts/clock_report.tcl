source scripts/flat_load.tcl
flat_report_annotation

proc arrival_window {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# SINKS
# Clock gates pass the clock on and are no sinks. The SRAM clock pins are
# register clock pins of a macro.
set flops {}
set srams {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set cell [$pin instance]
  set lib_cell [get_property $cell ref_name]
  if {[string match ICG* $lib_cell]} continue
  if {[string match fakeram* $lib_cell]} {
    lappend srams $pin
  } else {
    lappend flops $pin
  }
}

# The slice clock port is timed at the pins that its net feeds inside the
# slice, which lie at the port.
set ports {}
foreach instance $flat(slices) {
  set net [get_nets $instance/clk]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend ports $instance [get_full_name $pin] $pin
  }
}

# TREE
# Every flop's clock is traced back through the tree, one driving cell at a
# time, so that the judging script can credit the common part of each pair
# of clock paths under the derates.
proc clock_driver {pin} {
  set drivers [get_fanin -to $pin -flat -only_cells -levels 1 -trace_arcs timing]
  set self [get_full_name [$pin instance]]
  foreach cell $drivers {
    set name [get_full_name $cell]
    if {$name ne $self && $name ne ""} {
      return $cell
    }
  }
  return ""
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc clock_output {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

set parent {}
set pending {}
foreach pin $flops {
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  if {$net ne ""} {
    set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $outputs] == 1} {
      set driver [[lindex $outputs 0] instance]
    }
  }
  if {$driver eq ""} {
    set driver [clock_driver $pin]
  }
  set name [expr {$driver eq "" ? "" : [get_full_name $driver]}]
  dict set parent [get_full_name $pin] $name
  if {$driver ne "" && ![dict exists $parent $name]} {
    dict set parent $name ""
    lappend pending $driver
  }
}
set nodes {}
while {[llength $pending]} {
  set cell [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend nodes $cell
  set input [clock_input $cell]
  set driver [expr {$input eq "" ? "" : [clock_driver $input]}]
  set name [expr {$driver eq "" ? "" : [get_full_name $driver]}]
  dict set parent [get_full_name $cell] $name
  if {$driver ne "" && ![dict exists $parent $name]} {
    dict set parent $name ""
    lappend pending $driver
  }
}

# ARRIVALS
# Each corner with the constraints' derates, then without them.
set table [open $flat(out)/clock_arrivals.tsv w]
puts $table "corner\tderate\tkind\tsink\tearly\tlate\tparent"
set missing 0
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    unset_timing_derate
  }
  foreach corner $flat(corners) {
    foreach kind {flop sram} pins [list $flops $srams] {
      foreach pin $pins {
        set window [arrival_window $pin $corner]
        if {$window eq ""} {
          incr missing
          continue
        }
        set name [get_full_name $pin]
        set from [expr {[dict exists $parent $name] ? [dict get $parent $name] : ""}]
        puts $table "$corner\t$pass\t$kind\t$name\t[join $window \t]\t$from"
      }
    }
    foreach cell $nodes {
      set window [arrival_window [clock_output $cell] $corner]
      if {$window eq ""} {
        incr missing
        continue
      }
      set name [get_full_name $cell]
      puts $table "$corner\t$pass\tnode\t$name\t[join $window \t]\t[dict get $parent $name]"
    }
    foreach {instance name pin} $ports {
      set window [arrival_window $pin $corner]
      if {$window eq ""} {
        incr missing
        continue
      }
      puts $table "$corner\t$pass\tport\t$instance:$name\t[join $window \t]\t"
    }
  }
}
close $table
puts "CLOCK sinks flops [llength $flops] srams [llength $srams] tree cells [llength $nodes] port pins [expr {[llength $ports] / 3}] without arrival $missing"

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

# ARRIVALS
# Each corner with the constraints' derates, then without them.
set table [open $flat(out)/clock_arrivals.tsv w]
puts $table "corner\tderate\tkind\tsink\tearly\tlate"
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
        puts $table "$corner\t$pass\t$kind\t[get_full_name $pin]\t[join $window \t]"
      }
    }
    foreach {instance name pin} $ports {
      set window [arrival_window $pin $corner]
      if {$window eq ""} {
        incr missing
        continue
      }
      puts $table "$corner\t$pass\tport\t$instance:$name\t[join $window \t]"
    }
  }
}
close $table
puts "CLOCK sinks flops [llength $flops] srams [llength $srams] port pins [expr {[llength $ports] / 3}] without arrival $missing"

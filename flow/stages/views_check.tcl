source flow/lib/common.tcl
source flow/lib/corners.tcl
flow_start
set side [flow_env SIDE]
set mode [flow_env MODE]
set corner [flow_env CORNER]
set views [flow_env VIEWS]
set work [flow_env WORK]
# The grade's constraints and models; the abstract, netlist and SPEF serve both.
set grade_name [flow_grade_name $::block $::grade]

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "views: $path is missing or empty"
  }
  return $path
}

# PORTS COMPARED
# A few ports of each interface, each with the clock that times it. Scan
# chains 0 and 47 run through the first and last slice, 48 through the top's
# own flops on clk and 58 on ring_clk.
set input_ports {
  {act_tdata[0]} clk act_tvalid clk res_tready clk {fab_s_data[0]} clk
  {ring_in_data[0]} ring_clk ring_in_valid ring_clk
  {scan_in[0]} clk {scan_in[47]} clk {scan_in[48]} clk {scan_in[58]} ring_clk
}
set output_ports {
  act_tready clk {res_tdata[0]} clk res_tvalid clk {fab_n_data[0]} clk
  {ring_out_data[0]} ring_clk ring_out_valid ring_clk
  {scan_out[0]} clk {scan_out[47]} clk {scan_out[48]} clk {scan_out[58]} ring_clk
}

# CLOCKS, DERATE AND HELD PORTS
# Periods, uncertainty and the global derate as the hand-off constraints of
# the mode give them, and the ports that the mode holds by case analysis.
if {$mode ni {func shift}} {
  error "views: MODE must be func or shift, not '$mode'"
}
set channel [open [require_file $views/$grade_name.$mode.sdc]]
set mode_sdc [read $channel]
close $channel
set periods {}
foreach {line clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+) } $mode_sdc] {
  dict set periods $clock $period
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+) $clock\$" $mode_sdc -> value]} {
      error "views: no $check uncertainty of $clock in the $mode constraints"
    }
    set uncertainty($clock,$check) $value
  }
}
foreach name {early late} {
  if {![regexp -line "^set_timing_derate -$name (\[0-9.\]+)\$" $mode_sdc -> value]} {
    error "views: no $name derate in the $mode constraints"
  }
  set derate($name) $value
}
if {[lsort [dict keys $periods]] ne {clk ring_clk}} {
  error "views: the $mode constraints define the clocks [dict keys $periods], not clk and ring_clk"
}
set held [lsort -unique [lmap {line port} [regexp -all -inline -line {^set_case_analysis [01] \[get_ports \{?([^\]\}]+)\}?\]$} $mode_sdc] { set port }]]
if {[llength $held] == 0} {
  error "views: the $mode constraints hold no port by case analysis"
}

# USER SESSION
# The abstract and the model of one mode and corner, read into an empty
# design that holds one instance of the block, as the chip will read them.
if {$side eq "model"} {
  read_lef $::kit(tech_lef)
  foreach lef $::kit(cell_lefs) {
    read_lef $lef
  }
  read_lef [require_file $views/$::block.lef]
  set model_name [expr {$mode eq "func" ? "${grade_name}_$corner" : "${grade_name}_${mode}_$corner"}]
  read_liberty [require_file $views/$model_name.lib]

  set master [[ord::get_db] findMaster $::block]
  if {$master eq "NULL"} {
    error "views: the abstract holds no macro $::block"
  }
  set cell [sta::find_liberty_cell $::block]
  if {$cell eq "NULL" || $cell eq ""} {
    error "views: the timing model holds no cell $::block"
  }

  # Abstract against model, pin by pin
  set outline [list [$master getWidth] [$master getHeight]]
  set edges {}
  set buses {}
  set scalars {}
  set supplies {}
  set unmatched {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supplies $name [[$box getTechLayer] getName]
        }
      }
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign $outline width height
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == $width} {
          set edge east
        } elseif {[$box yMin] == 0} {
          set edge south
        } elseif {[$box yMax] == $height} {
          set edge north
        } else {
          error "views: pin $name of the abstract lies off the outline"
        }
        set layer [[$box getTechLayer] getName]
        set wanted [expr {$edge in {west east} ? $::pins(layer_vertical_edge) : $::pins(layer_horizontal_edge)}]
        if {$layer ne $wanted} {
          error "views: pin $name of the abstract is on $layer at the $edge edge, not on $wanted"
        }
        dict incr edges "$edge $layer"
      }
    }
    if {[$cell find_liberty_port $name] in {NULL ""}} {
      lappend unmatched $name
    }
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus] || [lindex [dict get $buses $bus] 1] < $bit} {
        dict set buses $bus [list $direction $bit]
      }
    } else {
      dict set scalars $name $direction
    }
  }
  if {[llength $unmatched]} {
    error "views: [llength $unmatched] pins of the abstract are not in the model, such as [lrange $unmatched 0 4]"
  }
  foreach name {VDD VSS} {
    if {![dict exists $supplies $name]} {
      error "views: the abstract has no $name pin"
    }
    puts "SUPPLY $name [llength [dict get $supplies $name]] shapes on [lsort -unique [dict get $supplies $name]]"
  }
  dict for {edge count} $edges {
    puts "EDGE $edge $count pin shapes"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  puts [format "ABSTRACT %s %.3f x %.3f um, %d signal pins" $::block $width $height \
    [expr {[llength [$master getMTerms]] - [dict size $supplies]}]]

  # Wrapper
  set wrapper $work/${::block}_wrapper.v
  set channel [open $wrapper w]
  set names [concat [dict keys $scalars] [dict keys $buses]]
  puts $channel "module ${::block}_wrapper ([join $names {, }]);"
  dict for {name direction} $scalars {
    puts $channel "  $direction $name;"
  }
  dict for {name shape} $buses {
    lassign $shape direction high
    puts $channel "  $direction \[$high:0\] $name;"
  }
  puts $channel "  $::block u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${::block}_wrapper

  # Placement
  set margin 10.8
  initialize_floorplan -site $::kit(site) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  set instance [[ord::get_db_block] findInst u_block]
  $instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "PLACED u_block at %.3f %.3f to %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

  # The chip times the block after its own clock tree, so the clocks are
  # propagated. With ideal clocks the model's arcs would count from its
  # registers, less the clock tree inside it.
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 5 [all_outputs]

  # The model's delay arcs are nominal and take the chip's derate, here the
  # same as the block's own. Its setup and hold arcs carry the block's derates
  # already, and a cell delay derate leaves them as they are.
  set_timing_derate -early -cell_delay $derate(early)
  set_timing_derate -late -cell_delay $derate(late)
  puts "DERATE early $derate(early) late $derate(late)"
} elseif {$side eq "routed"} {

  # ROUTED SESSION
  # The routed top from its hand-off netlist, parasitics and constraints of
  # the mode, less the driving cells, as its models were written.
  corners_read_kit [list $corner]
  read_verilog [require_file $views/$::block.v]
  link_design $::block
  read_spef [require_file $views/$::block.spef]

  # A driver with loads and no parasitics would be timed on an estimate. A
  # name in the report that is neither a pin nor a port counts as one.
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      incr unannotated
    }
  }
  puts "PARASITICS $unannotated unannotated drivers with loads"

  set lines [split $mode_sdc "\n"]
  set tested [concat [dict keys $input_ports] [dict keys $output_ports]]
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} continue
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> kind port] && $port in $tested} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 2 * [llength $tested]} {
    error "views: $dropped port delay lines found for [llength $tested] ports, where each should have two"
  }
  set routed_sdc $work/${grade_name}_routed_$corner.sdc
  set channel [open $routed_sdc w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $routed_sdc
} else {
  error "views: SIDE must be model or routed, not '$side'"
}

# PORT DELAYS
# Every compared port has a delay of 0 from its clock's edge at the port, so
# each figure below is the block's own: the setup and hold that an input
# asks for, and the earliest and latest output change.
dict for {clock period} $periods {
  set_clock_uncertainty -setup $uncertainty($clock,setup) [get_clocks $clock]
  set_clock_uncertainty -hold $uncertainty($clock,hold) [get_clocks $clock]
}
dict for {port clock} $input_ports {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $output_ports {
  set_output_delay 0 -clock $clock [get_ports $port]
}
foreach port $held {
  set_input_delay 0 -clock clk [get_ports $port]
}

# FIGURES
proc figure {port property} {
  set value [get_property [get_ports $port] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "views: $port has no $property"
  }
  return $value
}

dict for {port clock} $input_ports {
  set setup [expr {[dict get $periods $clock] - $uncertainty($clock,setup) - [figure $port slack_max]}]
  set hold [expr {-[figure $port slack_min] - $uncertainty($clock,hold)}]
  puts [format "PORT %s %s setup %.1f hold %.1f" $port $clock $setup $hold]
}
dict for {port clock} $output_ports {
  set latest [expr {[dict get $periods $clock] - $uncertainty($clock,setup) - [figure $port slack_max]}]
  set earliest [expr {[figure $port slack_min] + $uncertainty($clock,hold)}]
  puts [format "PORT %s %s latest %.1f earliest %.1f" $port $clock $latest $earliest]
}

# A port that the mode holds must start no path on either side: the model
# carries no arc from it, and the routed top propagates the constant.
foreach port $held {
  set timed 0
  foreach property {slack_max slack_min} {
    set value [get_property [get_ports $port] $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set timed 1
    }
  }
  puts "HELD $port [expr {$timed ? "timed" : "untimed"}]"
}

# CLOCK INSERTION
# Earliest and latest rising edge at the block's registers and its macros'
# clock pins, with the macros' own trees.
proc clock_insertion {clocks} {
  with_output_to_variable text {
    report_clock_latency -include_internal_latency -digits 1
  }
  set found {}
  foreach clock $clocks {
    set state heading
    foreach line [split $text "\n"] {
      switch $state {
        heading { if {[string trim $line] eq "Clock $clock"} { set state edge } }
        edge { if {[string trim $line] eq "rise -> rise"} { set state figures } }
        figures {
          if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            set state found
            break
          }
        }
      }
    }
    if {$state ne "found"} {
      error "views: no latency of $clock in the clock report"
    }
    dict set found $clock [list $early $late]
  }
  return $found
}

# The model's clock tree delays are nominal, and the timer adds the slices'
# own trees from their models without derate, so the derated insertion of the
# routed top cannot be told from the model's. The derated one is printed for
# the notes, and both sides compare the nominal one.
if {$side eq "routed"} {
  dict for {clock edges} [clock_insertion [dict keys $periods]] {
    puts [format "DERATED %s earliest %.1f latest %.1f" $clock {*}$edges]
  }
}
unset_timing_derate
dict for {clock edges} [clock_insertion [dict keys $periods]] {
  puts [format "CLOCK %s earliest %.1f latest %.1f" $clock {*}$edges]
}

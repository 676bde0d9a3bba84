# Procs shared by the stage scripts of every block.

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# The name of a block's timing views of a grade: dwc_slice for the 1.125 GHz
# grade, as before the second grade, and dwc_slice_1250mhz for the 1.25 GHz one.
proc flow_grade_name {block grade} {
  return [expr {$grade eq "1125mhz" ? $block : "${block}_$grade"}]
}

# SETUP
proc flow_start {} {
  set ::block [flow_env BLOCK]
  set ::build_dir [flow_env BUILD_DIR build/$::block]
  set ::platform_dir [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  # The grade whose constraints the session reads: the layout is built to the
  # 1.25 GHz grade's, and views and checks name theirs.
  set ::grade [flow_env DWC_GRADE]
  if {$::grade ni {1125mhz 1250mhz}} {
    error "flow: DWC_GRADE must be 1125mhz or 1250mhz, not '$::grade'"
  }
  file mkdir $::build_dir/reports $::build_dir/logs

  set_thread_count [flow_env FLOW_THREADS 4]
  source flow/lib/kit.tcl
  source flow/$::block/setup.tcl
}

proc flow_read_kit {} {
  read_lef $::kit(tech_lef)
  foreach lef $::kit(cell_lefs) {
    read_lef $lef
  }
  foreach lef $::block_macro_lefs {
    read_lef $lef
  }
  foreach lib $::kit(slow_libs) {
    read_liberty $lib
  }
  foreach lib $::block_macro_libs {
    read_liberty $lib
  }
}

# The flow leaves scan_en free, so that the scan enable gets its buffer tree
# and the shift paths their hold repair along with the functional paths. Its
# setup is not timed at the core clock, because it switches only between
# shift and capture, at the shift clock.
proc flow_read_constraints {} {
  read_sdc $::block_sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $::platform_dir/setRC.tcl

  # Settings of the place and route tool itself, kept apart from the flow.
  set hook [flow_env PNR_HOOK]
  if {$hook ne ""} {
    source $hook
  }
}

proc flow_load {stage} {
  flow_read_kit
  read_db $::build_dir/$stage.odb
  flow_read_constraints
}

proc flow_save {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

# REPORTS
proc flow_report_timing {stage} {
  set report $::build_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_design_area >> $report
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "TIMING %s setup WNS %.1f ps TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

proc flow_report_utilization {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "UTILIZATION %s %.1f%% of %.1f um2" $stage [expr {100.0 * $used / $core_area}] $core_area]
}

# CHECKS
# A stage fails on an endpoint without a clock or path, on a constraint that
# matched no object, on a macro off the grid or overlapping, and on a supply pin
# that is not on a supply net.
proc flow_check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  set text [flow_drop_spare_clocks $text]
  set unmatched [flow_count_unmatched $::block_sdc]
  if {[string trim $text] ne "" || $unmatched > 0} {
    puts [string range $text 0 2000]
    error "constraints: gaps in check_setup, $unmatched queries that match nothing"
  }
}

# Spare flops have their clock pin tied low, so check_setup lists them as
# unclocked. They are dropped from that list, and the list with them if they
# were all it held.
proc flow_drop_spare_clocks {text} {
  set kept {}
  set header ""
  set pins {}
  foreach line [concat [split $text "\n"] [list ""]] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.} $line]} {
      set header $line
      set pins {}
      continue
    }
    if {$header ne ""} {
      if {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {![regexp {^spare_\d+_\d+_\d+/CLK$} $pin]} {
          lappend pins $line
        }
        continue
      }
      if {[llength $pins] > 0} {
        lappend kept "Warning: There are [llength $pins] unclocked register/latch pins." {*}$pins
      }
      set header ""
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}

proc flow_count_unmatched {sdc} {
  set unmatched 0
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set query {\[(get_ports|get_pins|get_cells|get_lib_cells|get_nets|get_clocks) (?:\{([^\}]*)\}|([^\s\[\]]+(?:\[[^\]]*\])?))\]}
  foreach {all command braced plain} [regexp -all -inline $query $text] {
    set pattern [expr {$braced ne "" ? $braced : $plain}]
    if {[string match {*$*} $pattern]} continue
    foreach name $pattern {
      if {[llength [$command -quiet $name]] == 0} {
        puts "unmatched: $command $name"
        incr unmatched
      }
    }
  }
  return $unmatched
}

proc flow_check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "[$inst getName] is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "[$inst getName] is off the manufacturing grid" }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
}

proc flow_check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $sig} {
        incr faults
        if {$faults <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $sig net" }
      }
    }
  }
  if {$faults} {
    error "supplies: $faults supply pins unconnected"
  }
}

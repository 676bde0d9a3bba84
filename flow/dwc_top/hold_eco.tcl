# HOLD ECO ON SIGN-OFF'S READING
# The routed repair times hold with the layout tool's own timer, which read
# the parser's capture clock 15.6 ps earlier than sign-off at FF: the repair
# left act_tdata[21] to u_parser.any_live at +12.0 ps and sign-off read
# -1.6 ps (run closure-14). A margin on every end cost hold cells across the
# top (13 ps took them to 10.4% of the cell area, run closure-6). So after the
# repair the routed top is read as sign-off reads it (flow/dwc_top/hold_check.tcl,
# in OpenROAD), and each hold end under the margin there gets delay cells in
# front of the first pin on its path whose setup, on the flow's reading, has
# room for them: the earliest pin, because it carries the fewest other paths.
# New cells are legalized beside their pin and only their nets are routed
# again. A round that leaves ends under the margin is followed by another,
# and the last reading is printed. In run closure-18 the first round found
# two ends under the margin (+0.3 and +3.9 ps) and mended both with a cell
# each; in closure-16 and closure-19 it found none.

# Ends under the margin on sign-off's reading of the routed DEF, as a list of
# {endpoint slack pins}; stops the stage if the reading fails.
proc hold_eco_read {def tag margin} {
  set out $::build_dir/reports/$tag.hold.tsv
  file delete -force $out
  set ::env(HOLD_DEF) $def
  set ::env(HOLD_OUT) $out
  set ::env(HOLD_MARGIN) $margin
  set failed [catch {
    exec openroad -exit -threads [flow_env FLOW_THREADS 4] flow/dwc_top/hold_check.tcl \
      > $::build_dir/logs/$tag.hold_check.log 2>@1
  } message]
  array unset ::env HOLD_*
  if {$failed} {
    error "hold eco: the sign-off reading of $def failed ($message); see logs/$tag.hold_check.log"
  }
  set channel [open $out]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {![regexp {^END (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    error "hold eco: $out is cut short"
  }
  set ends {}
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line "\t"]
    lappend ends [list [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]]
  }
  return $ends
}

# Worst setup slack in ps of the paths through a pin, on the flow's reading.
proc hold_eco_setup_through {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [get_property [lindex $paths 0] slack]]
}

# The first input pin on the path, after its start, that may take count
# delay cells: a cell input, not on a kept port net, with setup to spare.
proc hold_eco_pick {pins count setup_need} {
  foreach name [lrange $pins 1 end] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net isDoNotTouch]} continue
    if {[hold_eco_setup_through $pin] >= $setup_need} {
      return $name
    }
  }
  return ""
}

# One round: reads hold as sign-off does, puts delay cells in, legalizes and
# routes the touched nets. Returns the number of cells added.
proc hold_eco_round {round margin setup_margin cell step} {
  set def $::build_dir/8_eco_hold_$round.def
  write_def $def
  set ends [hold_eco_read $def 8_eco_hold_$round $margin]
  puts "hold eco: round $round, [llength $ends] ends under $margin ps at FF on sign-off's reading"
  if {![llength $ends]} {
    return 0
  }
  set state [repair_placement_state]
  global_route -start_incremental
  unset_dont_use [get_lib_cells */$cell]
  set given [dict create]
  set added 0
  foreach end $ends {
    lassign $end endpoint slack pins
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    set pin [hold_eco_pick $pins $count [expr {$setup_margin + 2.5 * $step * $count}]]
    if {$pin eq ""} {
      puts [format "hold eco: %s at %+.1f ps: no pin on its path has the setup for %d cells" $endpoint $slack $count]
      continue
    }
    set have [expr {[dict exists $given $pin] ? [dict get $given $pin] : 0}]
    for {set index $have} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_eco -net_name hold_eco
      incr added
    }
    dict set given $pin [expr {max($have, $count)}]
    puts [format "hold eco: %s at %+.1f ps: %d cells before %s" $endpoint $slack [expr {max(0, $count - $have)}] $pin]
  }
  set_dont_use [get_lib_cells */$cell]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $state [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  repair_unroute_touched $state
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/8_eco_hold_$round.drc.rpt \
    -droute_end_iter $::routing(end_iteration) -verbose 1
  route_report_violations 8_eco_hold_$round
  route_extract 8_eco_hold_$round
  return $added
}

proc hold_eco {margin setup_margin cell step rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added [hold_eco_round $round $margin $setup_margin $cell $step]
    if {$added == 0} break
    incr total $added
  }
  puts "hold eco: $total cells added in all"
  if {$total > 0} {
    set def $::build_dir/8_eco_hold_after.def
    write_def $def
    set ends [hold_eco_read $def 8_eco_hold_after $margin]
    set worst [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends { lindex $end 1 }]] : "none"}]
    puts "hold eco: after it, [llength $ends] ends under $margin ps at FF on sign-off's reading, worst $worst ps"
  }
  return $total
}

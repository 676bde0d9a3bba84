# Repair bookkeeping: cell area and the share that hold repair added.

proc repair_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc repair_instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Hold repair names its buffers hold<N>, which the reports count at every
# stage against the limit on their share of the cell area.
proc repair_report_hold {stage before share} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set added 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    incr count
    if {![dict exists $before [$inst getName]]} { incr added }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells [repair_cell_area]
  puts [format "HOLD %s %d buffers added, %d in all, %.1f um2, %.1f%% of %.1f um2 of cells" \
    $stage $added $count $area [expr {100.0 * $area / $cells}] $cells]
  if {$area > $share * $cells} {
    puts [format "HOLD %s over the limit of %.0f%% of the cell area" $stage [expr {100.0 * $share}]]
  }
}

# Master and place of every instance, to find what a repair touched.
proc repair_placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Removes the wires of every signal net on an instance that is new, resized
# or moved since the state was taken, so that incremental global routing and
# detailed routing route them again.
proc repair_unroute_touched {state} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $state [$inst getName]] && [dict get $state [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  return [dict size $nets]
}

# Worst setup and hold slack over every corner, in ps.
proc repair_worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  return [list $setup $hold]
}

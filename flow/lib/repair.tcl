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

# A buffer of its own at every signal port whose net meets logic directly,
# placed at the pin, because each port that switches must see a buffer.
proc repair_clock_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  return $clock_ports
}

# Adds the buffer behind each port whose name matches one of the patterns
# to the fence's group, so that legalization keeps it inside the fence.
proc repair_fence_port_buffers {fence patterns} {
  set block [ord::get_db_block]
  set group [$block findGroup $fence]
  if {$group eq "NULL"} {
    error "place: no fence $fence"
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match port_buffer_* [$inst getName]]} {
        $group addInst $inst
        incr added
      }
    }
  }
  puts "place: $added port buffers join the fence $fence"
  if {$added == 0} {
    error "place: no port buffer matches the fence $fence"
  }
}

proc repair_port_buffers {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set clock_ports [repair_clock_ports]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set name port_buffer_$added
    set cell [odb::dbInst_create $block $master $name]
    lassign [$bterm getFirstPinLocation] ok x y
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED

    # The port keeps its net, which carries its name into the netlist, and
    # the cells move to a new net behind the buffer.
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $inner
    } else {
      [$cell findITerm A] connect $inner
      [$cell findITerm Y] connect $net
    }
    incr added
  }
  puts "eco: $added port buffers added"
  return $added
}

# Marks every signal port's net and its buffer do-not-touch, so that timing
# and hold repair leave the buffer at the pin as the port's only load.
proc repair_keep_port_nets {} {
  set clock_ports [repair_clock_ports]
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr kept
  }
  puts "place: $kept port nets kept from repair"
  return $kept
}

# Swaps the LVT cells of the worst setup paths at the slow corner for their
# SLVT twins, which have the same footprint and pins, so that the routing
# stays. Clock cells are left alone.
proc repair_swap_to_slvt {paths} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  with_output_to_variable text {
    report_checks -corner ss -path_delay max -group_path_count $paths -endpoint_path_count 1 -format full
  }
  set swapped 0
  set in_data 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} { set in_data 0 }
    if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)_ASAP7_75t_L\)} $line -> name base]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [sta::is_clock [lindex [get_pins $name/*] 0]]} continue
    if {[string match SDF* $base] || [string match DFF* $base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [[$inst getMaster] getName] eq [$twin getName]} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "eco: $swapped cells of the worst paths swapped to SLVT"
  return $swapped
}

# Hold repair to the margin, with the options that the place and route tool's
# hook adds for the block.
proc repair_hold {margin} {
  set options {}
  if {[info commands pnr_hold_options] ne ""} {
    set options [pnr_hold_options]
  }
  repair_timing -hold -hold_margin $margin {*}$options
}

# HOLD BUFFER RECOVERY
# Hold repair before routing pads the input port paths on estimates, and on
# global routes some of those chains hold far more than their ends need while
# they sit on paths that miss setup. Each hold buffer on such a path goes
# where the worst hold slack behind it, less its own fastest delay, still
# keeps the margin. Buffers are judged one at a time, each on the timing left
# by the removals before it.
proc repair_recover_hold {setup_margin hold_margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      if {[catch {get_property $point pin} pin]} continue
      lappend names [get_full_name $pin]
    }
  }
  set buffers {}
  foreach name [lsort -unique $names] {
    if {[regexp {^(hold\d+)/Y$} $name -> buffer]} {
      lappend buffers $buffer
    }
  }
  set removed {}
  foreach buffer $buffers {
    set cell [get_cells -quiet $buffer]
    if {$cell eq ""} continue
    set input [get_pins $buffer/A]
    set output [get_pins $buffer/Y]
    set delay 1e9
    foreach edge {rise fall} {
      set delay [expr {min($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    set slack [get_property $output slack_min]
    if {$slack - $delay < $hold_margin} continue
    remove_buffers $buffer
    lappend removed $buffer
  }
  puts [format "HOLD recovery: %d of %d hold buffers on paths within %.0f ps of setup removed" \
    [llength $removed] [llength $buffers] $setup_margin]
  return $removed
}

# LVT RECOVERY
# Repair to the 1.25 GHz grade takes SLVT past the share that the cell
# count allows where the slice has setup to spare. SLVT data cells go back
# to their LVT twins, most slack first, while the worst setup slack through
# each keeps the margin at every corner; a swap that breaks it is undone.
# The twins share footprint and pins, so no wire moves.
proc repair_recover_lvt {margin share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr count
    if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin_name]} continue
    if {[regexp {^(SDF|DFF|ICG)} $name]} continue
    set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {$outputs eq "" || [sta::is_clock [lindex $outputs 0]]} continue
    set slack 1e9
    foreach pin $outputs {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack < $margin} continue
    lappend candidates [list $slack [$inst getName] $twin_name]
  }
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] \
        && [[$inst getMaster] getType] eq "CORE"} {
      incr slvt
    }
  }
  set swapped 0
  set undone 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt <= $share * $count} break
    lassign $candidate slack name twin_name
    set inst [$block findInst $name]
    set old [$inst getMaster]
    $inst swapMaster [$db findMaster $twin_name]
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < $margin} {
      $inst swapMaster $old
      incr undone
      continue
    }
    incr swapped
    incr slvt -1
  }
  puts [format "eco: %d SLVT cells back to LVT, %d undone, SLVT %d of %d cells (%.1f%%)" \
    $swapped $undone $slvt $count [expr {100.0 * $slvt / $count}]]
  return $swapped
}

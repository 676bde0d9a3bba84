# Floorplan procs: sizes from the netlist, macros and pins by query.

proc fp_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc fp_snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc fp_snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Standard cell and macro areas of the linked netlist, in um2.
proc fp_netlist_areas {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc fp_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command fp_compare_names $found]
}

proc fp_compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc fp_master_size {master_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner in um, whatever the orientation.
proc fp_place_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Places pins one by one along a side, evenly from start to end (um along the side).
proc fp_place_pins_along {side layer names start end die_width die_height} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {2.0 * [[[ord::get_db_tech] findLayer $layer] getWidth] / $dbu}]
  set length $::pins(length)
  set size [expr {$side in {east west} ? [list $length $width] : [list $width $length]}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $side {
      east  { set location [list $die_width $along] }
      west  { set location [list 0 $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names in bus order for a list of patterns, each pattern in turn.
proc fp_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && [$bterm getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# A fence that holds the matching cells inside box (um); other cells may share it.
proc fp_fence {name box patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: fence $name holds $members cells"
  if {$members == 0} {
    error "floorplan: fence $name matches no cell"
  }
}

# A hard placement blockage over box (um), kept free of cells for routing.
proc fp_keepout {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
  odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
}

# Places each register of pairs {instance port} on the row nearest the port's
# edge, under the port, spreading neighbours over rows rows. The cells are
# fixed, so that placement and legalization leave them under their pins.
# width is the widest twin of the cell (the scan flop replaces it later).
proc fp_place_under_pins {pairs side rows width} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [expr {int(round($::kit(site_width) * $dbu))}]
  set row_height [expr {int(round($::kit(row_height) * $dbu))}]
  set cell_width [expr {int(ceil($width * $dbu / $site_width)) * $site_width}]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set index 0
  foreach {name port} $pairs {
    set inst [$block findInst $name]
    set bterm [$block findBTerm $port]
    if {$inst eq "NULL" || $bterm eq "NULL"} {
      error "floorplan: no cell $name or port $port"
    }
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    set row [expr {$index % $rows}]
    if {$side eq "south"} {
      set y [expr {[$core yMin] + $row * $row_height}]
    } else {
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
    }
    set centre [expr {[$core xMin] + (($pin_x - [$core xMin] - $cell_width / 2) / $site_width) * $site_width}]
    set x $centre
    set step 0
    while {$x < [$core xMin] || $x + $cell_width > [$core xMax] || [fp_overlaps $occupied $y $x [expr {$x + $cell_width}]]} {
      incr step
      set x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    }
    dict lappend occupied $y [list $x [expr {$x + $cell_width}]]
    set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc fp_overlaps {occupied y x0 x1} {
  if {![dict exists $occupied $y]} { return 0 }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} { return 1 }
  }
  return 0
}

# Spare cells for metal-only changes: one module repeated on a grid.

# MODULE
set ::spares(module) {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 DFFHQNx1 2}
set ::spares(tie) TIELOx1
set ::spares(cluster_radius) 6.0    ;# um, every member's centre within this of the cluster's centre
set ::spares(row_width) 3.6         ;# um of one row that a cluster fills before it starts the next

# FREE AREA
# Rectangles (dbu) where no spare may stand: macros with their halos, hard
# blockages, fixed and physical cells such as taps, and the block's own
# keep-outs. They are kept in buckets of a few um for quick queries.
set ::spares(bucket) 8000

proc spares_add_obstacle {x0 y0 x1 y1} {
  set size $::spares(bucket)
  for {set bx [expr {$x0 / $size}]} {$bx <= ($x1 - 1) / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= ($y1 - 1) / $size} {incr by} {
      dict lappend ::spares_buckets $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}

proc spares_obstacles {} {
  set ::spares_buckets [dict create]
  set block [ord::get_db_block]
  set ::spares_regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend ::spares_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        spares_add_obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
      } else {
        spares_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    } elseif {[$inst isFixed] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      spares_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    spares_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[info exists ::spares(keepout)]} {
    foreach keepout $::spares(keepout) {
      spares_add_obstacle {*}[lmap value $keepout { expr {int(round($value * $dbu))} }]
    }
  }
}

proc spares_overlaps {x0 y0 x1 y1} {
  set size $::spares(bucket)
  for {set bx [expr {$x0 / $size}]} {$bx <= ($x1 - 1) / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= ($y1 - 1) / $size} {incr by} {
      if {![dict exists $::spares_buckets $bx,$by]} continue
      foreach box [dict get $::spares_buckets $bx,$by] {
        lassign $box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Rows as {y height orient {{x0 x1 site_width} ...}}, bottom up, with the
# segments that macros leave of each row.
proc spares_rows {} {
  set levels [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $levels $y]} {
      dict set levels $y [list $y [$box dy] [$row getOrient] {}]
    }
    set level [dict get $levels $y]
    lset level 3 [concat [lindex $level 3] [list [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]]]
    dict set levels $y $level
  }
  set sorted [lsort -integer -index 0 [dict values $levels]]
  lassign [lindex $sorted 0] first height
  set rows {}
  for {set y $first} {$y <= [lindex $sorted end 0]} {incr y $height} {
    lappend rows [expr {[dict exists $levels $y] ? [dict get $levels $y] : [list $y $height R0 {}]}]
  }
  return $rows
}

proc spares_segment {level x} {
  foreach segment [lindex $level 3] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $segment
    }
  }
  return {}
}

proc spares_level {rows y} {
  set first [lindex $rows 0 0]
  set height [lindex $rows 0 1]
  set index [expr {($y - $first) / $height}]
  if {$index < 0 || $index >= [llength $rows]} {
    return -1
  }
  return $index
}

# MASTERS
proc spares_masters {} {
  set db [ord::get_db]
  set masters {}
  foreach {base count} $::spares(module) {
    set master [$db findMaster ${base}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master ${base}_ASAP7_75t_L"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $master
    }
  }
  set tie [$db findMaster $::spares(tie)_ASAP7_75t_L]
  if {$tie eq "NULL"} {
    error "spares: no master $::spares(tie)_ASAP7_75t_L"
  }
  return [list $masters $tie]
}

# LAYOUT OF ONE CLUSTER
# Cells side by side from the row at or above y, filling row_width of each
# row before the next. Returns {{x y orient} ...} for the members and the tie
# cell last, or {} where a cell would meet an obstacle or leave the rows.
proc spares_fit {rows masters x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {int($::spares(row_width) * $dbu)}]
  set index [spares_level $rows $y]
  if {$index < 0} {
    return {}
  }
  set places {}
  set start -1
  set cursor -1
  set level {}
  foreach master $masters {
    set width [$master getWidth]
    if {$start < 0 || $cursor + $width - $start > $limit} {
      if {$start >= 0} {
        incr index
      }
      if {$index >= [llength $rows]} {
        return {}
      }
      set level [lindex $rows $index]
      set segment [spares_segment $level $x]
      if {$segment eq ""} {
        return {}
      }
      lassign $segment row_x0 row_x1 site
      if {$start < 0} {
        set start [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
      }
      set cursor $start
    }
    lassign $level row_y height orient
    if {$cursor + $width > $row_x1} {
      return {}
    }
    if {[spares_overlaps $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $height}]]} {
      return {}
    }
    lappend places [list $cursor $row_y $orient]
    set cursor [expr {$cursor + $width}]
  }

  # A cluster lies wholly inside a fence or wholly outside every fence.
  set x0 $start
  set x1 [expr {$start + $limit}]
  set y0 [lindex $places 0 1]
  set y1 [expr {[lindex $places end 1] + [lindex $rows 0 1]}]
  foreach box $::spares_regions {
    lassign $box rx0 ry0 rx1 ry1
    set inside [expr {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1}]
    set apart [expr {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1}]
    if {!$inside && !$apart} {
      return {}
    }
  }
  return $places
}

# Searches outward from (x, y) in steps of a row for the nearest place where
# the whole cluster fits.
proc spares_nearest_fit {rows masters x y reach} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [lindex $rows 0 1]
  set rings [expr {int($reach * $dbu / $step)}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set places [spares_fit $rows $masters [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
        if {$places ne ""} {
          return $places
        }
      }
    }
  }
  return {}
}

# FREE SAMPLE POINTS
# Points of the rows on a grid of step um that no obstacle covers.
proc spares_samples {rows step} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {int($step * $dbu)}]
  set core [[ord::get_db_block] getCoreArea]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set index [spares_level $rows $y]
    if {$index < 0} continue
    set level [lindex $rows $index]
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[spares_segment $level $x] ne "" && ![spares_overlaps $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spares_centre {places masters tie} {
  set xs {}
  set ys {}
  foreach place $places master [concat $masters [list $tie]] {
    lassign $place x y
    lappend xs $x [expr {$x + [$master getWidth]}]
    lappend ys $y [expr {$y + [$master getHeight]}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# Farthest sample from every centre, as {distance x y}.
proc spares_farthest {points centres} {
  set worst {-1 0 0}
  foreach point $points {
    lassign $point x y
    set nearest 1e18
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

# CLUSTER
# Members are named spare_<column>_<row>_<index> in module order, the tie cell
# spare_<column>_<row>_tie and its net spare_<column>_<row>_tie_lo, since a
# netlist can't give a cell and a net one name. Every input is tied low and
# every output left open, and the cells are marked dont_touch, so that no
# later repair sizes or removes them. Flops take their clock from the tie as
# well, so that they are no clock sinks.
proc spares_create {name places masters tie} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_tie_lo]
  set cells {}
  set index 0
  foreach place $places master [concat $masters [list $tie]] {
    set cell_name [expr {$master eq $tie ? "${name}_tie" : "${name}_$index"}]
    if {$master ne $tie} {
      incr index
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$master eq $tie && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      } elseif {$master ne $tie && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }
  return $cells
}

proc spares_join_region {cells} {
  set block [ord::get_db_block]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach region_box [$region getBoundaries] {
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

# PLACEMENT
# A cluster at each free point of a grid of pitch um, then more at the
# farthest sample point until every sample lies within the block's distance
# less a margin for legalization, which may move the cells around them.
proc spares_place {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [spares_masters] masters tie
  set members [concat $masters [list $tie]]
  set rows [spares_rows]
  spares_obstacles
  set points [spares_samples $rows 2.0]
  set core [[ord::get_db_block] getCoreArea]
  set pitch [expr {int($::spares(pitch) * $dbu)}]
  set reach [expr {$::spares(pitch) / 2.0}]
  set target [expr {($::spares(max_distance) - 1.0) * $dbu}]

  set clusters {}
  set column 0
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set row 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      set places [spares_nearest_fit $rows $members $x $y $reach]
      if {$places ne ""} {
        lappend clusters [list spare_${column}_$row $places]
        foreach place $places master $members {
          lassign $place cx cy
          spares_add_obstacle $cx $cy [expr {$cx + [$master getWidth]}] [expr {$cy + [$master getHeight]}]
        }
      }
      incr row
    }
    incr column
  }

  set extra 0
  while 1 {
    set centres [lmap cluster $clusters { spares_centre [lindex $cluster 1] $masters $tie }]
    lassign [spares_farthest $points $centres] distance x y
    if {$distance <= $target} break
    set places [spares_nearest_fit $rows $members $x $y $reach]
    if {$places eq "" || $extra >= 100} {
      error [format "spares: no room for a cluster near (%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend clusters [list spare_${column}_$extra $places]
    foreach place $places master $members {
      lassign $place cx cy
      spares_add_obstacle $cx $cy [expr {$cx + [$master getWidth]}] [expr {$cy + [$master getHeight]}]
    }
    incr extra
  }

  set count 0
  foreach cluster $clusters {
    lassign $cluster name places
    set cells [spares_create $name $places $masters $tie]
    spares_join_region $cells
    foreach inst $cells {
      set_dont_touch [get_cells [$inst getName]]
    }
    incr count
  }
  set_dont_touch [get_nets spare_*_tie_lo]
  global_connect
  puts [format "SPARES %d clusters of %d cells, farthest sample %.1f um from a cluster centre" \
    $count [expr {[llength $masters] + 1}] [expr {$distance / $dbu}]]
}

# Full scan by odb edits: flops become scan flops after the floorplan, and the
# chains are stitched by location after the first global placement.

# ASAP7's scan flop SDFHx* has only QN, like DFFHQNx*, so the swap keeps
# polarity and every chain inverts from one flop to the next. The excluded
# flops (the reset synchronizers) stay plain flops.
proc scan_swap_flops {excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "scan: no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $name -> size flavour]} continue
    if {[scan_matches [$inst getName] $excluded]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_L]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Cells of a domain's chains: rising-edge scan flops of the clock, less the excluded ones.
proc scan_domain_flops {clock excluded} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![scan_matches $name $excluded]} { lappend flops $inst }
  }
  return $flops
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Orders flops along a serpentine of horizontal bands, so that neighbours in a
# chain are neighbours on the die.
proc scan_serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Frees a scan output port from the constant that the RTL ties it to.
proc scan_free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# Splits each domain's flops into its chains and wires SI and the scan ports.
# chains is a list of {clock first_chain count}, ports are scan_in[i] and scan_out[i].
proc scan_stitch {chains excluded no_end max_length band} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set record {}
  foreach {clock first count} $chains {
    set flops [scan_serpentine [scan_domain_flops $clock $excluded] [expr {int($band * $dbu)}]]
    set total [llength $flops]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $max_length} {
      error "scan: $total flops of $clock need chains of $length, over $max_length"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set turns 0
      while {[scan_matches [[lindex $members end] getName] $no_end] && $turns < [llength $members]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        incr turns
      }
      set previous [scan_port_net $block "scan_in\[$index\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $previous
        }
      }
      scan_free_output $block "scan_out\[$index\]"
      [$block findBTerm "scan_out\[$index\]"] connect $previous
      lappend record [list $index $clock [llength $members]]
    }
  }
  return $record
}

proc scan_write_record {record file} {
  set channel [open $file w]
  puts $channel "chain clock flops"
  foreach item $record {
    puts $channel [join $item " "]
  }
  close $channel
}

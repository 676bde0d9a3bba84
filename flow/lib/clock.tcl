# Clock tree procs: macro clock pins taken off the tree and hung back on it,
# delay ahead of the tree, and the figures of the built tree.

# Disconnects the clock pins of every instance of the masters and returns
# {instance pin net measured} for each, measured being the macro's own clock
# pin. A macro whose clock comes through a clock gate of its own has the
# gate's clock pin taken off instead, so that the gate stays ahead of it.
proc clock_detach_macros {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set measured [$inst getName]/[[$iterm getMTerm] getName]
      set pin [lindex [get_pins $measured] 0]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      set gate [clock_own_gate $net]
      if {$gate ne ""} {
        set iterm [$gate findITerm CLK]
        set net [$iterm getNet]
      }
      lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $measured]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# The clock gate that drives the net and nothing else but one load, or "".
proc clock_own_gate {net} {
  set loads 0
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads != 1} {
    return ""
  }
  return $gate
}

# A macro's own clock gate moves beside the macro's clock pin and takes the
# block's early gate master, because the kit's ICGx2 gives the 25 fF of an
# SRAM clock pin 160 ps of slew at SS. Returns 1 for such an item, else 0.
proc clock_gate_at_macro {item} {
  lassign $item inst_name pin_name net_name measured
  set block [ord::get_db_block]
  set gate [$block findInst $inst_name]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return 0
  }
  set macro [$block findInst [string range $measured 0 [expr {[string last / $measured] - 1}]]]
  set pin [$macro findITerm [string range $measured [expr {[string last / $measured] + 1}] end]]
  lassign [$pin getAvgXY] ok x y
  $gate swapMaster [[ord::get_db] findMaster $::clock(early_gate)]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  return 1
}

# Rising-edge arrival at a pin in one corner, midway between early and late.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "clock: no rising arrival at [get_full_name $pin]"
}

# Arrivals at the clock pins of the core clock's registers, macros and clock
# gates left out.
proc clock_register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    dict set arrivals [get_full_name $pin] [clock_arrival $pin $corner]
  }
  return $arrivals
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Hangs the detached macro clock pins on the clock port's net, ahead of the
# root buffer, each through a buffer beside its pin. Buffers go in series
# between that net and the pin buffers, one at a time, until the pins arrive
# no more than early_by ahead of the registers' mean. The chain starts at the
# root buffer and runs the share reach of the way to the pin buffers: the
# wire ahead of it is shared with the registers and delays them alike, and
# the shorter wires behind it bring the early pins sooner.
proc clock_attach_early {detached early_by buffer reach corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  lassign $early_by least most
  set flops [clock_mean [dict values [clock_register_arrivals $corner]]]
  puts [format "clock: registers %.1f ps mean at %s, early clocks due %.1f to %.1f ps" $flops $corner \
    [expr {$flops - $most}] [expr {$flops - $least}]]

  set root [clock_register_root]
  set trunk [[$root findITerm A] getNet]
  lassign [[$root findITerm A] getAvgXY] ok root_x root_y

  # PIN BUFFERS
  set heads {}
  set labels {}
  set sum_x 0
  set sum_y 0
  set index 0
  foreach item $detached {
    lassign $item inst_name pin_name net_name measured
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {[clock_gate_at_macro $item]} {
      # The gate beside the pin drives it in place of a pin buffer.
      lassign [$iterm getAvgXY] ok pin_x pin_y
      lappend heads $iterm
    } else {
      set cell [clock_new_buffer $master clock_early_leaf_$index $pin_x $pin_y]
      set out [odb::dbNet_create $block clock_early_leaf_${index}_net]
      $out setSigType CLOCK
      [$cell findITerm Y] connect $out
      $iterm connect $out
      lappend heads [$cell findITerm A]
    }
    lappend labels $measured
    incr sum_x $pin_x
    incr sum_y $pin_y
    incr index
  }
  set centre_x [expr {$sum_x / $index}]
  set centre_y [expr {$sum_y / $index}]

  # SERIES BUFFERS
  set chain {}
  while {1} {
    set cell [clock_new_buffer $master clock_early_chain_[llength $chain] $root_x $root_y]
    set net [odb::dbNet_create $block clock_early_chain_[llength $chain]_net]
    $net setSigType CLOCK
    foreach head $heads {
      $head connect $net
    }
    [$cell findITerm Y] connect $net
    [$cell findITerm A] connect $trunk
    set heads [list [$cell findITerm A]]
    set chain [linsert $chain 0 $cell]
    set step 1
    foreach link $chain {
      set share [expr {$reach * $step / [llength $chain]}]
      set x [expr {int($root_x + ($centre_x - $root_x) * $share)}]
      set y [expr {int($root_y + ($centre_y - $root_y) * $share)}]
      $link setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr step
    }
    estimate_parasitics -placement
    set arrivals [lmap label $labels { clock_arrival [get_pins $label] $corner }]
    if {[clock_mean $arrivals] >= $flops - $most || [llength $chain] >= 16} break
    [$cell findITerm A] disconnect
  }

  set flops [clock_mean [dict values [clock_register_arrivals $corner]]]
  foreach label $labels arrival $arrivals {
    puts [format "clock: %s at %.1f ps, %.1f ps ahead of the registers" $label $arrival [expr {$flops - $arrival}]]
    if {$flops - $arrival < $least || $flops - $arrival > $most} {
      puts "clock: $label lies outside the window of $least to $most ps"
    }
  }
  puts "clock: [llength $chain] series buffers ahead of the SRAM clock pins"
}

# Options of the tree builder that only the team's tool takes, from the
# block's clock settings; none where the tool offers none.
proc clock_tool_options {} {
  if {[info commands pnr_clock_tree_options] eq ""} {
    return {}
  }
  return [pnr_clock_tree_options]
}

# The buffer that the clock port drives.
proc clock_root_buffer {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "clock: the clock port drives [llength $loads] pins, not one root buffer"
  }
  return [[lindex $loads 0] getInst]
}

proc clock_new_buffer {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

# A trunk of buffers from the clock port to the root buffer, spread evenly
# along the way, added one at a time until the registers' mean reaches the
# target. Every sink of the level shares it.
proc clock_add_trunk {target buffer corner} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findBTerm clk] getFirstPinLocation] ok port_x port_y
  set trunk {}
  while {[llength $trunk] < 24} {
    set mean [clock_mean [dict values [clock_register_arrivals $corner]]]
    if {$mean >= $target} break
    set root [clock_root_buffer]
    insert_buffer -buffer_cell $buffer -load_pins [list [$root getName]/A] \
      -buffer_name clock_trunk_[llength $trunk] -net_name clock_trunk_[llength $trunk]_net
    set trunk [linsert $trunk 0 [clock_root_buffer]]
    lassign [[[clock_register_root] findITerm A] getAvgXY] ok root_x root_y
    set step 1
    foreach cell $trunk {
      set share [expr {double($step) / ([llength $trunk] + 1)}]
      $cell setLocation [expr {int($port_x + ($root_x - $port_x) * $share)}] [expr {int($port_y + ($root_y - $port_y) * $share)}]
      $cell setPlacementStatus PLACED
      incr step
    }
    estimate_parasitics -placement
  }
  puts [format "clock: %d trunk buffers, registers %.1f ps mean at %s" [llength $trunk] \
    [clock_mean [dict values [clock_register_arrivals $corner]]] $corner]
}

# The root buffer of the register tree, behind any trunk.
proc clock_register_root {} {
  set inst [clock_root_buffer]
  while {[string match clock_trunk_* [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    set inst [[lindex $loads 0] getInst]
  }
  return $inst
}

# Hangs the clock pins of hardened blocks on the end of the trunk through a
# buffer amid them, with buffers in series until the pins arrive within the
# window.
proc clock_attach_blocks {detached window buffer corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  lassign $window least most
  set root [clock_register_root]
  set trunk [[$root findITerm A] getNet]
  set labels {}
  set sum_x 0
  set sum_y 0
  set net [odb::dbNet_create $block clock_blocks_net]
  $net setSigType CLOCK
  foreach item $detached {
    lassign $item inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    $iterm connect $net
    lappend labels "$inst_name/$pin_name"
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $labels]}]
  set centre_y [expr {$sum_y / [llength $labels]}]
  set feed $net
  set chain {}
  while {[llength $chain] < 24} {
    set cell [clock_new_buffer $master clock_blocks_[llength $chain] $centre_x $centre_y]
    [$cell findITerm Y] connect $feed
    [$cell findITerm A] connect $trunk
    lappend chain $cell
    estimate_parasitics -placement
    set arrivals [lmap label $labels { clock_arrival [get_pins $label] $corner }]
    if {[clock_mean $arrivals] >= $least} break
    set feed [odb::dbNet_create $block clock_blocks_[llength $chain]_net]
    $feed setSigType CLOCK
    [$cell findITerm A] disconnect
    [$cell findITerm A] connect $feed
  }
  foreach label $labels arrival $arrivals {
    puts [format "clock: %s at %.1f ps" $label $arrival]
    if {$arrival < $least || $arrival > $most} {
      puts "clock: $label lies outside the window of $least to $most ps"
    }
  }
  puts "clock: [llength $chain] buffers from the trunk to the block clock pins"
}

# Insertion and spread at one corner, for the registers, each macro clock pin
# and the clock gates, written to a report and printed for the log.
proc clock_report_tree {stage corner} {
  set arrivals [clock_register_arrivals $corner]
  set values [dict values $arrivals]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [clock_mean $values]
  set report $::build_dir/reports/$stage.$corner.clock.rpt
  set channel [open $report w]
  puts $channel [format "corner %s" $corner]
  puts $channel [format "registers %d  insertion min %.1f mean %.1f max %.1f ps  spread %.1f ps" \
    [llength $values] $least $mean $most [expr {$most - $least}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [lindex [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 0]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      set arrival [clock_arrival $pin $corner]
      puts $channel [format "macro %s %.1f ps, %.1f ps ahead of the mean" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
  }
  with_output_to_variable text { report_clock_skew -corner $corner -digits 1 }
  puts $channel $text
  with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
  puts $channel $text
  close $channel
  puts [format "CLOCK %s %s registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $stage $corner $least $most $mean [expr {$most - $least}]]
}

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/repair.tcl
source flow/lib/route.tcl
source flow/dwc_top/tree.tcl
source flow/dwc_top/hold_eco.tcl
flow_start
set ::clock_tree_built 1
corners_load 7_route
source flow/$::block/clock.tcl
source flow/$::block/eco.tcl
source flow/$::block/eco_routed.tcl
set_propagated_clock [all_clocks]
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer) -clock $::routing(min_layer)-$::routing(max_layer)
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/7_route.spef
}

# LANDING
# After routing, chain and tap buffers go one at a time to the SLVT cell of
# the same footprint and pins, so that no wire moves, until each tap lands:
# the fabric flops below a fabric tap centred in their derated window at SS,
# the slice ports at their aim, and any other tap of registers that came out
# late at the registers' aim. A gate with taps of its own below it moves
# first, until the latest of them lands, and then each of them that is still
# late. Each swap only brings a tap earlier, so the fabric taps and the slice
# H were aimed late on the estimate, and a tap below a gate that comes out
# earlier than the gate's latest one stays early unless the routed
# corrections (tap_corrections.tcl) aim it later.
proc land_sinks {tap} {
  set sinks {}
  set pending [list $tap]
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [$pin instance]
      if {[regexp {^(BUF|ICG)} [get_property $load ref_name]]} {
        lappend pending $load
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc land_window {pins} {
  set early 1e9
  set late -1e9
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene ss -digits 3 $pin }
    if {![regexp -line {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late]} {
      error "land: no rising arrival at [get_full_name $pin]"
    }
    set early [expr {min($early, $pin_early)}]
    set late [expr {max($late, $pin_late)}]
    set sum [expr {$sum + ($pin_early + $pin_late) / 2.0}]
  }
  return [list $early $late [expr {$sum / [llength $pins]}]]
}

# The clock gates that a tap drives, else its registers, by name.
proc land_names {tap} {
  set gates {}
  set registers {}
  foreach pin [land_sinks $tap] {
    lappend registers [get_full_name [$pin instance]]
  }
  set pending [list $tap]
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [$pin instance]
      switch -regexp [get_property $load ref_name] {
        {^ICG} { lappend gates [get_full_name $load] }
        {^BUF} { lappend pending $load }
      }
    }
  }
  return [expr {[llength $gates] ? $gates : $registers}]
}

# Shift in ps that lands the tap, negative where it is late. A team's shift
# is that of its earliest tap. A tap with useful skew aims that much later.
proc land_shift {kind pins {skew 0.0}} {
  if {$kind eq "team"} {
    set shift 1e9
    foreach part $pins {
      set shift [expr {min($shift, [land_shift register $part $skew])}]
    }
    return $shift
  }
  lassign [land_window $pins] early late mean
  switch $kind {
    fabric {
      lassign $::clock(fabric_window) low high
      return [expr {($low + $high - $early - $late) / 2.0}]
    }
    port {
      return [expr {$::clock(slice_port_aim) - $::clock(slice_port_inside) - ($early + $late) / 2.0}]
    }
    default {
      return [expr {$::clock(flop_target) + $skew - $mean}]
    }
  }
}

# The chain's buffers from the tap back, then the tap itself.
proc land_swap {name} {
  set block [ord::get_db_block]
  set cells {}
  for {set index 0} {[set inst [$block findInst ${name}_chain_$index]] ne "NULL"} {incr index} {
    set cells [linsert $cells 0 $inst]
  }
  set tap [$block findInst ${name}_tap]
  if {$tap ne "NULL"} {
    lappend cells $tap
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    return [list $inst [[ord::get_db] findMaster $master]]
  }
  return {}
}

proc land_tap {name kind pins {skew 0.0}} {
  set shift [land_shift $kind $pins $skew]
  set first $shift
  set count 0
  while {$shift < 0 && $count < $::clock(land_rounds)} {
    set undo [land_swap $name]
    if {$undo eq ""} break
    incr count
    set before $shift
    set shift [land_shift $kind $pins $skew]
    if {$shift > -$before} {
      # Overshot: the last swap is undone where the tap was nearer before.
      lassign $undo inst old
      $inst swapMaster $old
      incr count -1
      set shift $before
      break
    }
  }
  puts [format "land: %s %s, skew %+.0f, %d swaps, shift %+.1f to %+.1f ps" $name $kind $skew $count $first $shift]
  return $count
}

# LANDING PARASITICS
# The place and route tool's extraction gives vias no resistance, and it read
# the clock taps of run top-clock-c 1 to 10 ps apart from sign-off. OpenROAD's
# extractor with each cut layer's resistance from the kit's RC settings reads
# them as sign-off does, so the landing times on its extraction of the routed
# database, and the repair below on the flow's own again.
set script [open $::build_dir/8_eco_extract.tcl w]
foreach lef [concat [list $::kit(tech_lef)] $::kit(cell_lefs) $::block_macro_lefs] {
  puts $script "read_lef $lef"
}
puts $script "read_def $::build_dir/7_route.def"
set channel [open $::platform_dir/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    puts $script "\[\[ord::get_db_tech\] findLayer $cut\] setResistance [expr {$kilohms * 1000.0}]"
  }
}
close $channel
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
puts $script "write_spef $::build_dir/8_eco_land.spef"
close $script
exec openroad -exit -threads [flow_env FLOW_THREADS 4] $::build_dir/8_eco_extract.tcl > $::build_dir/logs/8_eco_extract.log 2>@1
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/8_eco_land.spef
}

set land_taps [dict create]
set land_teams [dict create]
foreach tap [get_cells -quiet *_tap] {
  set name [regsub {_tap$} [get_full_name $tap] ""]
  if {![regexp {^(region_\d+_\d+|gate_\d+|gate_\d+_region_\d+_\d+)$} $name]} continue
  set sinks [land_sinks $tap]
  set fabric [lmap pin $sinks { expr {[regexp $::clock(fabric_flops) [get_full_name [$pin instance]]] ? $pin : [continue]} }]
  if {[llength $fabric]} {
    dict set land_taps $name [list fabric $fabric]
  } else {
    dict set land_taps $name [list register $sinks [tree_tap_skew [land_names $tap]]]
  }
  if {[regexp {^(gate_\d+)_region_} $name -> team]} {
    dict lappend land_teams $team $sinks
  }
}
dict set land_taps slices [list port [get_pins -of_objects [get_nets slices_tap_net] -filter "direction == input"]]
# The taps below a clock gate aim as late as the gate's own tap: the tree
# builds the gate's skew into the chain ahead of them. Landed at the plain
# aim, the taps below the beat gate gave back 17 to 21 ps of its 25 (runs
# closure-15 and closure-16).
dict for {team parts} $land_teams {
  set team_skew [lindex [dict get $land_taps $team] 2]
  dict for {name entry} $land_taps {
    if {[string match ${team}_region_* $name] && [lindex $entry 0] eq "register" && [lindex $entry 2] == 0.0} {
      dict set land_taps $name [lreplace $entry 2 2 $team_skew]
    }
  }
}
set swaps 0
dict for {team parts} $land_teams {
  set skew [lindex [dict get $land_taps $team] 2]
  dict unset land_taps $team
  incr swaps [land_tap $team team $parts $skew]
}
dict for {name entry} $land_taps {
  incr swaps [land_tap $name {*}$entry]
}
set fabric_pins {}
set register_pins {}
dict for {name entry} $land_taps {
  lassign $entry kind sinks
  if {$kind eq "fabric"} {
    lappend fabric_pins {*}$sinks
  }
  if {$kind ne "port"} {
    lappend register_pins {*}$sinks
  }
}
lassign [land_window $fabric_pins] early late
puts [format "land: %d swaps, fabric flops %.1f to %.1f ps at SS derated" $swaps $early $late]
lassign [land_window $register_pins] early late mean
puts [format "land: registers %.1f to %.1f ps derated, mean %.1f ps" $early $late $mean]
foreach corner {ss ff} {
  read_spef -corner $corner $::build_dir/7_route.spef
}
# The port budgets count from the mean register arrival, which moved.
flow_read_constraints
set_propagated_clock [all_clocks]
corners_report_timing 8_eco_before

# REPAIR ON THE ROUTED TOP
# Setup, hold and slew are mended on extracted parasitics, a few nets at a
# time, and each round is routed and extracted again. The port buffers and
# their nets stay as placed.
lassign [repair_worst_slacks] setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps before repair" $setup $hold]
set before [repair_instance_names]
# The delay cells serve the hold pass only: the routed repair also buffers
# long nets for slew, and a delay cell chosen there to drive the slices'
# test_mode pins gave them 379 ps against their 320 ps limit at sign-off
# (run top-tree-c), where the constant net shows no slew to the flow.
file delete -force $::build_dir/reports/8_eco.drc.rpt
if {[info commands pnr_repair_routed] ne ""} {
  pnr_repair_routed $::eco(eco_setup_margin) $::eco(eco_hold_margin) $::platform_dir/rcx_patterns.rules \
    [list -output_drc $::build_dir/reports/8_eco.drc.rpt -droute_end_iter $::routing(end_iteration)] \
    $::eco(hold_cells)
} else {
  puts "eco: the place and route tool has no repair on routed layouts, so none is made"
}
repair_report_hold 8_eco $before $::eco(max_buffer_share)
lassign [repair_worst_slacks] setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps after repair" $setup $hold]

# LVT RECOVERY
# SLVT data cells with slack go back to their LVT twins, as in the slice.
repair_recover_lvt $::eco(lvt_margin) $::eco(slvt_share)

# HOLD AS SIGN-OFF READS IT
set before [repair_instance_names]
hold_eco $::eco(signoff_hold_margin) $::eco(hold_eco_setup_margin) $::eco(hold_eco_cell) $::eco(hold_eco_step) 2
repair_report_hold 8_eco_hold $before $::eco(max_buffer_share)
global_connect

# REPORTS
route_report_violations 8_eco
flow_check_supplies
flow_report_utilization 8_eco
flow_save 8_eco
route_extract 8_eco
corners_report_timing 8_eco

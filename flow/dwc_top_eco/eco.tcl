source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/route.tcl
flow_start
set ::clock_tree_built 1
set start_dir [flow_env ECO_START build/dwc_top]
set plan [flow_env ECO_PLAN $::build_dir/plan.tcl]

corners_read_kit {ss ff}
read_db $start_dir/9_final.odb
flow_read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer) -clock $::routing(min_layer)-$::routing(max_layer)
foreach corner {ss ff} {
  read_spef -corner $corner $start_dir/9_final.spef
}
source $plan

# Worst setup and hold slack at each register pin that the plan rewires.
proc eco_report_ends {stage} {
  set report [open $::build_dir/reports/$stage.ends.rpt w]
  foreach edit $::eco_edits {
    lassign $edit action instance pin
    if {[string match spare_* $instance]} continue
    set end [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/$pin"]
    if {[llength $end] != 1} {
      error "eco: no pin $instance/$pin for the timing report"
    }
    foreach corner {ss ff} {
      with_output_to_variable text {
        report_checks -corner $corner -path_delay max -to $end -format full_clock_expanded -digits 1
        report_checks -corner $corner -path_delay min -to $end -format full_clock_expanded -digits 1
      }
      puts $report $text
      set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
      if {[llength $slacks] != 4} {
        error "eco: no setup and hold slack at $instance/$pin in $stage"
      }
      puts [format "ECO %s %s/%s %s setup %.1f ps hold %.1f ps" $stage $instance $pin $corner \
        [lindex $slacks 1] [lindex $slacks 3]]
    }
  }
  close $report
}

corners_report_timing eco_before
eco_report_ends eco_before

# NAMES
# The spare clusters' tie cells and tie nets share their names, which one
# Verilog module cannot hold, and the sign-off's netlist reader refuses the
# start for it. Each such net takes the suffix _net before the start is
# written for the comparison, which changes no shape.
set block [ord::get_db_block]
set renames [open $::build_dir/reports/eco.renames.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts $renames "$name ${name}_net"
  }
}
close $renames
write_def $::build_dir/start.def

# EDITS
# Each edit moves one pin of a placed cell to another net, so the cells, their
# places and masters stay as they are and only the wiring changes. A net that
# loses a pin loses its wires as well, because they still reach that pin, and
# is routed anew. A net that only gains a pin keeps its wires.

proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

foreach name $::eco_nets {
  if {[eco_find Net $name] ne "NULL"} {
    error "eco: net $name is already in the design"
  }
  odb::dbNet_create $block $name
}

# Spare cells and their tie nets are dont_touch, which also bars edits of their
# pins. The mark is lifted for the edit and put back after it, so that no later
# step sizes or removes them.
set held {}
set changed [dict create]
set lost [dict create]
foreach edit $::eco_edits {
  lassign $edit action instance pin net_name
  if {$action ne "connect"} {
    error "eco: unknown edit $action"
  }
  set inst [eco_find Inst $instance]
  if {$inst eq "NULL"} {
    error "eco: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $instance"
  }
  set net [eco_find Net $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost [$old getName] 1
  }
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  puts "eco: $instance/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}
foreach object $held {
  $object setDoNotTouch 1
}

dict for {name net} $changed {
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco: $name is a [$net getSigType] net, which this stage does not reroute"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost $name]} {
    odb::dbWire_destroy $wire
  }
}
set report [open $::build_dir/reports/eco.nets.txt w]
puts $report [join [lsort [dict keys $changed]] "\n"]
close $report
puts [format "ECO %d pins moved, %d nets to reroute" [llength $::eco_edits] [dict size $changed]]

# ROUTE
# The router keeps the wires that are still sound and connects what is open.
# The compare of the DEF with the start tells whether it moved any other wire.
file delete -force $::build_dir/reports/eco_global.congestion.rpt
route_global eco_global
detailed_route -output_drc $::build_dir/reports/eco.drc.rpt -droute_end_iter $::routing(end_iteration) -verbose 1
route_report_violations eco

# RESULTS
global_connect
flow_check_supplies
flow_report_utilization eco
flow_save eco
route_extract eco
corners_report_timing eco
eco_report_ends eco

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl
source flow/dwc_top/tree.tcl
flow_start
corners_load 5_place
source flow/$::block/clock.tcl
source flow/$::block/eco.tcl
set corrections_file flow/$::block/tap_corrections.tcl
set_dont_use $::kit(dont_use)
set_routing_layers -signal $::routing(min_layer)-$::routing(max_layer)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::clock(tap_buffer)]

# MACRO CLOCK PINS
# The SRAMs and slices come off the clock net while the tree is built, so that
# the builder does not put them on a macro tree of their own.
set srams [clock_detach_macros $::clock(early_sinks)]
set slices [clock_detach_macros $::clock(block_sinks)]
set_wire_rc -clock -layer $::clock(wire_layer)

# JUNCTION
# Every branch starts at one buffer in the spine, which the trunk feeds.
set port_net [[$block findBTerm clk] getNet]
lassign [lmap value $::clock(junction) { tree_um $value }] junction_x junction_y
set junction [clock_new_buffer $buffer clock_junction $junction_x $junction_y]
set junction_net [tree_new_net clock_junction_net]
[$junction findITerm Y] connect $junction_net
set strips [list [lmap value $::clock(strip_edges) { tree_um $value }] [tree_um $::clock(west_column)] \
  [lmap value $::clock(strip_lanes) { tree_um $value }]]

# REGISTER AND GATE TAPS
set groups [tree_group_sinks $port_net $::clock(region_width) $::clock(region_bands)]
set keep [concat [dict keys $::clock(gate_places)] [dict keys $::clock(gate_reaches)] $::clock(strong_padding)]
if {$::clock(gate_cluster) > 0} {
  set groups [tree_cluster_gates $groups $::clock(gate_cluster) $::clock(gate_reach) $keep]
}
[$junction findITerm A] connect $port_net
set taps [dict create]
set gate_taps [dict create]
set tree_nets {}
set teams {}
set junction_at [list $junction_x $junction_y]
dict for {name iterms} $groups {
  dict set taps $name [tree_add_group $name $iterms $junction_net $junction_at $strips \
    $::clock(repeater_distance) 0.0 $::clock(sample) $buffer]
  lappend tree_nets [[[lindex [dict get $taps $name] 0] findITerm Y] getNet]
  set gate [[lindex $iterms 0] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  dict set gate_taps $name [$gate getName]
  if {[llength $iterms] > 1} {
    foreach iterm $iterms {
      lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set reach $::clock(gate_reach)
  if {[dict exists $::clock(gate_reaches) [$gate getName]]} {
    set reach [dict get $::clock(gate_reaches) [$gate getName]]
  }
  if {[tree_gate_reach $gate] <= $reach} {
    lappend tree_nets $gated
    continue
  }

  # A gate whose registers spread over the die gets taps of its own below it,
  # balanced among themselves, and its own chain is then padded with the
  # other taps. The gate moves beside the junction, or nearer its enable logic
  # where that comes from a stream input, and a strong buffer after it drives
  # the chains, because the gate is a small cell.
  set gate_at $junction_at
  if {[dict exists $::clock(gate_places) [$gate getName]]} {
    set gate_at [lmap value [dict get $::clock(gate_places) [$gate getName]] { tree_um $value }]
  }
  $gate setLocation {*}$gate_at
  set tap [lindex [dict get $taps $name] 0]
  $tap setLocation {*}$gate_at
  set path [tree_path $junction_at $gate_at {*}$strips]
  set count [expr {[tree_path_length $path] / [tree_um $::clock(repeater_distance)]}]
  tree_set_chain $name $junction_net $tap $path $count $buffer
  dict set taps $name [lreplace [dict get $taps $name] 1 2 $path $count]
  lassign [[$gate findITerm GCLK] getAvgXY] ok x y
  set parts [tree_group_sinks $gated $::clock(region_width) $::clock(region_bands)]
  set hub [clock_new_buffer $buffer ${name}_hub $x $y]
  [$hub findITerm A] connect $gated
  set hub_net [tree_new_net ${name}_hub_net]
  [$hub findITerm Y] connect $hub_net
  dict for {part loads} $parts {
    set entry [tree_add_group ${name}_$part $loads $hub_net [list $x $y] $strips \
      $::clock(repeater_distance) 0.0 $::clock(sample) $buffer]
    dict set taps ${name}_$part [lreplace $entry 6 6 $name]
    lappend tree_nets [[[lindex $entry 0] findITerm Y] getNet]
  }
  lappend teams $name
}
puts "tree: [dict size $groups] taps of registers and clock gates"

# Only the listed nets get a tree, so the ring clock is listed too.
lappend tree_nets [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -root_buf $::clock(root_buffer) -buf_list $::clock(buffers) \
  -clk_nets [lmap net $tree_nets { $net getName }] {*}[clock_tool_options]
set_propagated_clock [all_clocks]

# SLICE H
# One buffer amid the four slice clock pins drives them over equal arms.
set sum_x 0
set sum_y 0
foreach item $slices {
  lassign [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getAvgXY] ok x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $slices]}]
set centre_y [expr {$sum_y / [llength $slices]}]
set hub [clock_new_buffer $buffer slices_tap $centre_x $centre_y]
set hub_net [tree_new_net slices_tap_net]
[$hub findITerm Y] connect $hub_net
set slice_pins {}
foreach item $slices {
  set iterm [[$block findInst [lindex $item 0]] findITerm [lindex $item 1]]
  $iterm connect $hub_net
  lappend slice_pins [lindex [get_pins [lindex $item 0]/[lindex $item 1]] 0]
}
set path [list [list $junction_x $junction_y] [list $centre_x $centre_y]]
tree_set_chain slices $junction_net $hub $path 0 $buffer
dict set taps slices [list $hub $path 0 [expr {$::clock(slice_port_target) - $::clock(flop_target)}] $slice_pins $junction_net {}]

# SRAM TAPS
# Each SRAM clock pin has a buffer beside it and a chain of its own, so that
# it lands early by the same amount wherever it sits.
set index 0
foreach item $srams {
  lassign $item inst_name pin_name
  clock_gate_at_macro $item
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  dict set taps sram_$index [tree_add_group sram_$index [list $iterm] $junction_net $junction_at $strips \
    $::clock(repeater_distance) [expr {-$::clock(sram_ahead)}] 1 $buffer]
  incr index
}

# FABRIC TAPS
# Taps whose registers are mostly fabric flops pad their chains with their own
# master, and aim late by the lead, so that the landing after routing only
# has to bring them earlier. The lead counts as a correction, which keeps
# these taps out of the balance's target and the trunk's sample.
set ::tree_correction [dict create]
set ::tree_padding [dict create]
dict for {name iterms} $groups {
  set fabric 0
  foreach iterm $iterms {
    if {[regexp $::clock(fabric_flops) [[$iterm getInst] getName]]} {
      incr fabric
    }
  }
  if {$fabric * 2 <= [llength $iterms]} continue
  set tap [dict get $taps $name]
  dict set taps $name [lreplace $tap 3 3 [expr {[lindex $tap 3] + $::clock(fabric_lead)}]]
  dict set ::tree_correction $name $::clock(fabric_lead)
  dict set ::tree_padding $name $::clock(fabric_padding)
  lassign $tap cell path count offset sample source
  tree_set_chain $name $source $cell $path $count $buffer
}
puts "tree: [dict size $::tree_correction] fabric taps lead by $::clock(fabric_lead) ps"

# USEFUL SKEW
# Taps of the registers and gates listed in late_registers aim later by their
# skew. It counts as a correction, so that these taps do not set the balance's
# target, and they stay out of the trunk's sample.
set ::tree_skew [dict create]
dict for {name iterms} $groups {
  set skew [tree_tap_skew [lmap iterm $iterms { [$iterm getInst] getName }]]
  if {$skew == 0.0} continue
  set tap [dict get $taps $name]
  dict set taps $name [lreplace $tap 3 3 [expr {[lindex $tap 3] + $skew}]]
  set correction $skew
  if {[dict exists $::tree_correction $name]} {
    set correction [expr {$correction + [dict get $::tree_correction $name]}]
  }
  dict set ::tree_correction $name $correction
  dict set ::tree_skew $name $skew
  puts [format "tree: %s aims %+.0f ps late" $name $skew]
}

# PADDING
# Chains from the junction to register, gate and SRAM taps pad like the
# fabric taps. The slice H, the taps below a gate and the gates listed with
# strong padding keep BUFx12f: the taps below a gate are balanced among
# themselves on the estimate, and with BUFx2 padding they came out up to
# 34 ps apart once routed (run clock-4).
set padded 0
dict for {name tap} $taps {
  if {$name eq "slices" || [dict exists $::tree_padding $name] || [lindex $tap 6] ne ""} continue
  if {[dict exists $gate_taps $name] && [dict get $gate_taps $name] in $::clock(strong_padding)} continue
  dict set ::tree_padding $name $::clock(chain_padding)
  lassign $tap cell path count offset sample source
  tree_set_chain $name $source $cell $path $count $buffer
  incr padded
}
puts "tree: $padded chains pad with $::clock(chain_padding)"

# ROUTED CORRECTIONS
# Each tap's aim moves by the correction measured on a routed run, if the
# block has any. One that names no tap of this placement stops the stage.
if {[file exists $corrections_file]} {
  source $corrections_file
  dict for {name value} $::clock(tap_corrections) {
    if {![dict exists $taps $name]} {
      error "tree: a routed correction names $name, which is no tap of this placement"
    }
    set tap [dict get $taps $name]
    dict set taps $name [lreplace $tap 3 3 [expr {[lindex $tap 3] + $value}]]
    if {[dict exists $::tree_correction $name]} {
      set value [expr {[dict get $::tree_correction $name] + $value}]
    }
    dict set ::tree_correction $name $value
  }
  puts "tree: [dict size $::tree_correction] routed corrections"
}

# BALANCE, SPLIT, TRIM AND TRUNK
# Each gate's taps are balanced and trimmed among themselves first, then the
# chains from the junction. Chains with padding to spare then move behind the
# splitters, are balanced again to the same target and trimmed.
foreach team $teams {
  set taps [tree_balance $taps $team $buffer $::clock(step) $::clock(rounds) ss]
  set taps [tree_trim $taps $team $::tree_target($team) $::clock(trim_masters) $::clock(trim_tolerance) \
    $::clock(trim_rounds) ss]
}
set taps [tree_balance $taps {} $buffer $::clock(step) $::clock(rounds) ss]
set target $::tree_target()
set taps [tree_split $taps $junction_net $junction_at $::clock(repeater_distance) $buffer \
  $::clock(split_padding) $::clock(split_fanout) $::clock(split_buffers)]
set taps [tree_balance $taps {} $buffer $::clock(step) $::clock(rounds) ss $target]
set taps [tree_trim $taps {} $target $::clock(trim_masters) $::clock(trim_tolerance) $::clock(trim_rounds) ss]
# COMMON PADDING
# The padding that every chain keeps after the balance moves to the trunk.
# The register taps' mean falls by what the chains gave up, and the target
# with it; the chains are then balanced and trimmed again to that target,
# since the slice H, whose chain keeps BUFx12f, gives up less delay for the
# same buffers than the BUFx12 padding and came out 21.5 ps late without it
# (run closure-27). The trunk brings the registers back.
set common_sample {}
dict for {name tap} $taps {
  if {[lindex $tap 3] == 0 && [lindex $tap 6] eq ""} {
    lappend common_sample {*}[lindex $tap 4]
  }
}
estimate_parasitics -placement
set common_before [tree_mean $common_sample ss]
set taps [tree_take_common $taps {} $::clock(repeater_distance) $::clock(common_keep)]
estimate_parasitics -placement
set common_after [tree_mean $common_sample ss]
set target [expr {$target - ($common_before - $common_after)}]
puts [format "tree: common padding moved the registers by %.1f ps, target %.1f ps" \
  [expr {$common_after - $common_before}] $target]
set taps [tree_balance $taps {} $buffer $::clock(step) $::clock(rounds) ss $target]
set taps [tree_trim $taps {} $target $::clock(trim_masters) $::clock(trim_tolerance) $::clock(trim_rounds) ss]
# The trunk samples the register taps, whose offsets are 0 before routed
# corrections.
set sample {}
dict for {name tap} $taps {
  set base [lindex $tap 3]
  if {[dict exists $::tree_correction $name]} {
    set base [expr {$base - [dict get $::tree_correction $name]}]
  }
  if {$base == 0 && [lindex $tap 6] eq "" && ![dict exists $::tree_skew $name]} {
    lappend sample {*}[lindex $tap 4]
  }
}
set trunk [tree_add_trunk $junction $::clock(trunk_target) $sample $buffer $::clock(step) ss]
puts "tree: $trunk trunk buffers"
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "tree: junction at %.1f ps" [clock_arrival [lindex [get_pins clock_junction/Y] 0] ss]]
foreach pin $slice_pins {
  puts [format "tree: %s at %.1f ps" [get_full_name $pin] [clock_arrival $pin ss]]
}
clock_report_tree 6_cts_tree ss

# TIMING REPAIR
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
corners_report_timing 6_cts_tree

repair_timing -setup -skip_pin_swap -setup_margin $::eco(setup_margin)
set before [repair_instance_names]
# Hold repair may use the kit's delay cells, which give several times the
# delay of a small buffer for the area. Almost every input port needs about
# 60 ps at SS, because its minimum delay counts from the mean register arrival
# with the early derate and the capturing flop takes the late one.
unset_dont_use [get_lib_cells $::eco(hold_cells)]
repair_hold $::eco(hold_margin)
repair_report_hold 6_cts $before $::eco(max_buffer_share)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow_check_constraints
flow_check_supplies
clock_report_tree 6_cts ss
clock_report_tree 6_cts ff
corners_report_timing 6_cts
flow_report_utilization 6_cts
flow_save 6_cts

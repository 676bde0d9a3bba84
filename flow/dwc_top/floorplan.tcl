# DIE AND CORE
# The outline follows from the slice: two slice rows, the channel and the two
# fabric strips give the height, and the width is twice that.
set row $::kit(row_height)
set site $::kit(site_width)
set margin $::floorplan(core_margin)
lassign [fp_master_size dwc_slice] slice_width slice_height

set core_height [fp_snap_up [expr {2 * $slice_height + $::floorplan(channel) + 2 * $::floorplan(strip)}] $row]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {[fp_snap [expr {$::floorplan(aspect) * $die_height - 2 * $margin}] $site] + 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
set spine_width [expr {$core_width - 2 * $slice_width - $::floorplan(west_column) - $::floorplan(east_column)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::kit(site)
source $::platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um" \
  $die_width $die_height $core_width $core_height $slice_width $slice_height $spine_width]

# SLICES
# Every pin edge faces the spine and every clock pin the die centre.
set west_x [fp_snap [expr {$margin + $::floorplan(west_column)}] $site]
set east_x [fp_snap [expr {$west_x + $slice_width + $spine_width}] $site]
set south_y [fp_snap [expr {$margin + $::floorplan(strip)}] $row]
set north_y [fp_snap_down [expr {$south_y + $slice_height + $::floorplan(channel)}] $row]
set block [ord::get_db_block]
foreach {name x y orient} [list \
  u_slice0 $west_x $south_y R0 \
  u_slice1 $west_x $north_y MX \
  u_slice2 $east_x $south_y MY \
  u_slice3 $east_x $north_y R180] {
  fp_place_macro [$block findInst $name] $x $y $orient
}
set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x
set centre_y [expr {($south_y + $slice_height + $north_y) / 2.0}]

# DESCRIPTOR SRAMS
# One in each half of the spine, in its middle, pins facing west. The south
# one leaves room below it for the ring node and the reset synchronizers.
lassign [fp_master_size fakeram_256x128] desc_width desc_height
set desc_x [fp_snap [expr {($spine_left + $spine_right - $desc_width) / 2.0}] $site]
set descriptors [fp_instances_of fakeram_256x128]
fp_place_macro [lindex $descriptors 0] $desc_x [fp_snap [expr {$centre_y - $::floorplan(channel) / 2.0 - $desc_height}] $row] R0
fp_place_macro [lindex $descriptors 1] $desc_x [fp_snap [expr {$centre_y + $::floorplan(channel) / 2.0}] $row] MX

# STAGING SRAMS
# Flush with the east core edge on both sides of the centre line, pins facing
# west toward the gather.
lassign [fp_master_size fakeram7_64x256] stage_width stage_height
set stage_x [expr {$die_width - $margin - $stage_width}]
set staging [fp_instances_of fakeram7_64x256]
fp_place_macro [lindex $staging 0] $stage_x [fp_snap [expr {$centre_y - 1.0 - $stage_height}] $row] R0
fp_place_macro [lindex $staging 1] $stage_x [fp_snap [expr {$centre_y + 1.0}] $row] MX

# ROWS AND TAPS
cut_rows -halo_width_x $::floorplan(slice_halo) -halo_width_y $::floorplan(slice_halo)
tapcell -distance 25 -tapcell_master $::kit(tap_cell) -endcap_master $::kit(tap_cell)

# ACTIVATION INPUT
# The stream parser answers act_tvalid with act_tready in the same cycle, so
# its registers are held in the west column beside the activation pins.
fp_fence activation_west [list $margin $margin $west_x [expr {$die_height - $margin}]] {u_parser.*}

# A logic cell joins the fence once every load of its outputs is in it, so
# that the parser's logic cones stand with its registers and not in the mouth
# of the centre channel (run final-1).
set group [$block findGroup activation_west]
set members [dict create]
foreach inst [$group getInsts] {
  dict set members [$inst getName] 1
}
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set inside 0
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        incr loads
        if {![dict exists $members [[$load getInst] getName]]} {
          set inside 0
        }
      }
    }
    if {$inside && $loads} {
      $group addInst $inst
      dict set members [$inst getName] 1
      incr joined
      set changed 1
    }
  }
}
puts "floorplan: $joined logic cells join the fence activation_west"

# PINS
# Fabric bit i has its south and north pins at the same x, so that each bit is
# one straight wire. The clock sits at the middle of the south edge, between
# the ring and test pins, inside a window that the bus leaves free.
set middle [expr {$die_width / 2.0}]
set window [expr {$::floorplan(core_margin) + $::pins(middle_window) / 2.0}]
set fabric_pins [fp_port_names {fab_s_valid fab_s_data*}]
set half [expr {[llength $fabric_pins] / 2}]
set edge_start [expr {$margin + 1.0}]
set edge_end [expr {$die_width - $margin - 1.0}]
set horizontal $::pins(layer_horizontal_edge)
fp_place_pins_along south $horizontal [lrange $fabric_pins 0 [expr {$half - 1}]] $edge_start [expr {$middle - $window}] $die_width $die_height
fp_place_pins_along south $horizontal [lrange $fabric_pins $half end] [expr {$middle + $window}] $edge_end $die_width $die_height
set fabric_pins [fp_port_names {fab_n_valid fab_n_data*}]
fp_place_pins_along north $horizontal [lrange $fabric_pins 0 [expr {$half - 1}]] $edge_start [expr {$middle - $window}] $die_width $die_height
fp_place_pins_along north $horizontal [lrange $fabric_pins $half end] [expr {$middle + $window}] $edge_end $die_width $die_height

set left_of_clock [fp_port_names {fab_s_credit ring_clk ring_rst_n ring_in_* ring_out_* rst_n}]
set right_of_clock [fp_port_names {scan_en test_mode scan_in* scan_out*}]
fp_place_pins_along south $horizontal $left_of_clock [expr {$middle - $window + 2.0}] [expr {$middle - 1.0}] $die_width $die_height
fp_place_pins_along south $horizontal clk $middle $middle $die_width $die_height
fp_place_pins_along south $horizontal $right_of_clock [expr {$middle + 1.0}] [expr {$middle + $window - 2.0}] $die_width $die_height
fp_place_pins_along north $horizontal fab_n_credit $middle $middle $die_width $die_height

set vertical $::pins(layer_vertical_edge)
set stream_low [expr {$centre_y - 75.0}]
set stream_high [expr {$centre_y + 75.0}]
# The parser decides act_tready and its state from act_tvalid, act_tuser and
# the live flags of act_tdata[31:0] and [159:128] in the same cycle, with its
# registers at the middle of the column. Those pins stand in the middle of
# the stream's window, the other data bits and act_tkeep outside them. With
# the handshake at the window's south end, 75 um away, the parser's inputs
# took 90 to 130 ps of wire and buffers and missed 800 ps by up to 25 ps
# (run closure-25).
proc fp_bits {bus high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
set activation_pins [concat [fp_bits act_tdata 127 32] [fp_bits act_tdata 31 0] \
  [fp_port_names {act_tuser* act_tlast act_tvalid act_tready}] \
  [fp_bits act_tdata 159 128] [fp_bits act_tdata 255 160] [fp_port_names {act_tkeep*}]]
if {[llength $activation_pins] != [llength [fp_port_names {act_*}]]} {
  error "floorplan: [llength $activation_pins] activation pins ordered, [llength [fp_port_names {act_*}]] ports"
}
fp_place_pins_along west $vertical $activation_pins $stream_low $stream_high $die_width $die_height
# res_tready, which arrives 445 ps into the cycle, enables every register
# of the gather's output stage and moves its popped flags, whose loads lie
# west along the centre channel. At the window's south end it missed 800 ps
# by 6.2 ps at popped_last, placed 350 um away in the south-west corner (run
# closure-26), so the result's handshake pins stand in the middle too.
set result_pins [concat [fp_bits res_tdata 127 0] [fp_port_names {res_tuser* res_tlast res_tvalid res_tready}] \
  [fp_bits res_tdata 255 128] [fp_port_names {res_tkeep*}]]
if {[llength $result_pins] != [llength [fp_port_names {res_*}]]} {
  error "floorplan: [llength $result_pins] result pins ordered, [llength [fp_port_names {res_*}]] ports"
}
fp_place_pins_along east $vertical $result_pins $stream_low $stream_high $die_width $die_height

source flow/lib/pins.tcl
pins_narrow_to_layer_width

# RESULT FLAGS
# res_tready moves the gather's popped flags, whose loads lie 350 um west
# along the centre channel. Left to the placer, popped_last followed them and
# res_tready missed 800 ps on the way at the top's sign-off by 6.2 ps (run
# closure-26), 2.0 ps (closure-31) and 7.0 ps (closure-36), so both flags are
# held in a small fence at the west side of the staging SRAM that faces the
# pin, where the pin's wire comes down; with it that path met 800 ps
# (closure-35).
lassign [[[$block findBTerm res_tready] getBBox] yCenter] ready_y
set ready_y [expr {$ready_y / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
# The result port's own valid register and reset synchronizer join them,
# because the valid register, gated at the pin by the core's synchronizer,
# followed that synchronizer's nets 290 um west (run closure-37).
fp_fence result_flags [list [expr {$stage_x - 8.0}] [expr {$ready_y - 6.0}] [expr {$stage_x - 1.0}] [expr {$ready_y + 6.0}]] \
  {u_gather.popped$_DFF_P_ u_gather.popped_last$_DFF_P_ u_gather.port_valid$_DFF_P_ u_gather.u_port_reset.*}

# FABRIC STRIPS
# Stage 1 of the bus and stage 2 of the credit sit in the south strip, the
# others in the north strip, each flop right under its own pin and fixed there.
set south_pairs {}
set north_pairs {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend south_pairs "u_fabric.stage1_data\[$bit\]\$_DFF_P_" "fab_s_data\[$bit\]"
  lappend north_pairs "u_fabric.stage2_data\[$bit\]\$_DFF_P_" "fab_n_data\[$bit\]"
}
lappend south_pairs {u_fabric.stage1_valid$_DFF_P_} fab_s_valid {u_fabric.credit_stage2$_DFF_P_} fab_s_credit
lappend north_pairs {u_fabric.stage2_valid$_DFF_P_} fab_n_valid {u_fabric.credit_stage1$_DFF_P_} fab_n_credit
lassign [fp_master_size SDFHx1_ASAP7_75t_L] scan_flop_width
fp_place_under_pins $south_pairs south 3 $scan_flop_width
fp_place_under_pins $north_pairs north 3 $scan_flop_width

# POWER GRID
source flow/dwc_top/power.tcl

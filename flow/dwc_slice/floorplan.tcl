# DIE AND CORE
lassign [fp_netlist_areas] cell_area sram_area
set row $::kit(row_height)
set site $::kit(site_width)
set margin $::floorplan(core_margin)
lassign [fp_master_size fakeram_256x64] sram_width sram_height

set core_target [expr {($cell_area * $::floorplan(growth) + $sram_area) / $::floorplan(utilization)}]
set core_height [fp_snap [expr {sqrt($core_target / $::floorplan(aspect))}] $row]
set stack_height [expr {2 * $sram_height + $::floorplan(sram_gap_y) + $::floorplan(sram_halo_y)}]
if {$core_height < $stack_height} {
  puts "floorplan: core height raised from $core_height um to hold two SRAMs"
  set core_height [fp_snap_up $stack_height $row]
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {[fp_snap [expr {$::floorplan(aspect) * $die_height - 2 * $margin}] $site] + 2 * $margin}]
# The outline was fixed at RTL freeze. A netlist synthesized to 800 ps has more
# cell area and would size a die of 140.94 x 93.96 um, over the outline's 1%
# (run trial-1), so the frozen outline stands wherever it is given.
if {[info exists ::floorplan(die)]} {
  lassign $::floorplan(die) die_width die_height
  set core_height [expr {$die_height - 2 * $margin}]
}
set core_width [expr {$die_width - 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::kit(site)
source $::platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $sram_area]

# LINE-BUFFER SRAMS
# Two columns of two at the west end, mirrored so that their pins face east
# toward the window register, each with a routing gap in front of it. The two
# SRAMs of a column stand apart, because a wire to the top pin of the lower one
# would break the spacing to the obstruction of the upper one.
set srams [fp_instances_of fakeram_256x64]
set gap $::floorplan(sram_gap)
set column 0
foreach pair [list [lrange $srams 0 1] [lrange $srams 2 3]] {
  set x [expr {$margin + $column * ($sram_width + $gap)}]
  set y $margin
  foreach sram $pair {
    fp_place_macro $sram $x $y MY
    set y [expr {$y + $sram_height + $::floorplan(sram_gap_y)}]
  }
  fp_keepout [list [expr {$x + $sram_width}] $margin [expr {$x + $sram_width + $gap}] [expr {$margin + 2 * $sram_height + $::floorplan(sram_gap_y)}]]
  incr column
}

# ROWS AND TAPS
# The halo removes the rows in both gaps and above the SRAM stack.
cut_rows -halo_width_x $gap -halo_width_y $::floorplan(sram_halo_y)
tapcell -distance 25 -tapcell_master $::kit(tap_cell) -endcap_master $::kit(tap_cell)

# PINS
# Every pin is on the east edge, which faces the spine of the top. The clock
# sits at the north-east corner, nearest the die centre for u_slice0 (R0) and
# for its mirrored copies.
set pin_order [fp_port_names {clk rst_n scan_en test_mode cmd_* fill_* pix_* scan_in* scan_out*}]
set pins_top [expr {$die_height - $margin - 0.5}]
set pins_bottom [expr {$margin + 0.5}]
fp_place_pins_along east $::pins(layer) [lreverse $pin_order] $pins_bottom $pins_top $die_width $die_height
source flow/lib/pins.tcl
pins_narrow_to_layer_width

# POWER GRID
source flow/dwc_slice/power.tcl

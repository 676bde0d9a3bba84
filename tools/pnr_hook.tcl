# laypnr settings, sourced by every layout stage after the constraints.
set_effort $::env(PNR_EFFORT)

# Reset gates stay as synthesis wrote them, so that equivalence and the
# four-state reset check keep seeing a plain synchronous reset.
set_opt_config -keep_reset_gates 1

# A block may cap the leakage of the cell that repair sizes into, as a
# multiple of the cell it replaces. Unlimited, placement alone took the slice
# from 4% to 29% SLVT against the cap of 32%, and a limit of 3 holds it near 15%.
if {[info exists ::place(leakage_limit)]} {
  set_opt_config -limit_sizing_leakage $::place(leakage_limit)
}

# laypnr's tree builder takes a skew limit and skew on purpose, which the
# clock tree stage reads from the block's clock settings.
proc pnr_clock_tree_options {} {
  set options [list -max_skew $::clock(max_skew)]
  if {[info exists ::clock(useful_skew)]} {
    lappend options -useful_skew $::clock(useful_skew)
  }
  return $options
}

# Repair on a routed layout: laypnr's own command mends setup, hold and slew
# on extracted parasitics, routes and extracts each round again, and takes
# back a round that made things worse.
# With hold_cells given it runs in two passes: setup, slew and capacitance
# first with the delay cells barred, so that no delay cell drives a long net
# for slew, then hold with the delay cells and no electrical repair.
proc pnr_repair_routed {setup_margin hold_margin extraction_rules route_args {hold_cells {}}} {
  set common [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -route_args $route_args \
    -repair_args {-skip_pin_swap} -hold_args [pnr_hold_options]]
  if {$hold_cells eq ""} {
    repair_routed_timing {*}$common
    return
  }
  repair_routed_timing {*}$common -skip_hold
  unset_dont_use [get_lib_cells $hold_cells]
  repair_routed_timing {*}$common -skip_design
  set_dont_use [get_lib_cells $hold_cells]
}

# Hold repair: laypnr also pads ends that meet the hold margin narrowly. At
# the top that took 4,812 delay cells on global routes where 66 ends missed
# the margin (run release-1). A block that sets ::eco(hold_padding) to 0 gets
# -hold_missed_only, which mends the ends that miss the margin and leaves the
# others as they are.
proc pnr_hold_options {} {
  if {[info exists ::eco(hold_padding)] && !$::eco(hold_padding)} {
    return {-hold_missed_only}
  }
  return {}
}

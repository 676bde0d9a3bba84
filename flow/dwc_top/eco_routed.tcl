# Settings of the routed repair alone, so that a change here reruns only the
# routed stages.

# The flat design read fabric output hold 10.3 ps worse than the top alone,
# whose routed repair had kept 10 ps, and missed by 0.3 ps at FF on
# fab_n_data[375] (run closure-5). A margin of 13 ps took the hold cells to
# 10.4% of the cell area, over the 10% limit (closure-6).
set ::eco(eco_hold_margin) 11         ;# ps

# The repairs leave SLVT data cells with slack to spare, which spend about
# half as much again per toggle as their LVT twins. Every one that keeps this
# margin at every corner goes back; the clock chains keep theirs.
set ::eco(lvt_margin) 20              ;# ps
set ::eco(slvt_share) 0.0

# Hold on sign-off's reading after the repair (flow/dwc_top/hold_eco.tcl):
# ends under this margin at FF get delay cells of this kind, each taken as
# this many ps at FF, before a pin whose setup keeps this margin beyond them.
set ::eco(signoff_hold_margin) 4      ;# ps
set ::eco(hold_eco_cell) HB1xp67_ASAP7_75t_L
set ::eco(hold_eco_step) 8            ;# ps at FF, about 10 measured (run closure-14)
set ::eco(hold_eco_setup_margin) 10   ;# ps at SS

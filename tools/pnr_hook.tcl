# laypnr settings, sourced by every layout stage after the constraints.
set_effort $::env(PNR_EFFORT)

# Reset gates stay as synthesis wrote them, so that equivalence and the
# four-state reset check keep seeing a plain synchronous reset.
set_opt_config -keep_reset_gates 1

# Repair may not size into a cell of more than three times the leakage, which
# keeps most swaps within LVT: unlimited, placement alone took the slice from
# 4% to 29% SLVT against the cap of 32%, and this limit holds it near 15%.
set_opt_config -limit_sizing_leakage 3

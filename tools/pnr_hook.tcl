# laypnr settings, sourced by every layout stage after the constraints.
set_effort $::env(PNR_EFFORT)

# Reset gates stay as synthesis wrote them, so that equivalence and the
# four-state reset check keep seeing a plain synchronous reset.
set_opt_config -keep_reset_gates 1

# Repair and ECO settings of the top, read by the stages after the clock tree.

# HOLD
# An input port with minimum delay 0 needs about a tenth of the insertion
# delay as path delay, because its delay counts from the mean register arrival
# taken early while the capturing flop is taken late. The delay cells give
# that for less area than chains of small buffers. The margin is small because
# the flow reads hold within a few ps of the sign-off extraction.
set ::eco(hold_margin) 6              ;# ps, beyond the 10 ps uncertainty
set ::eco(hold_cells) {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set ::eco(max_buffer_share) 0.10
# Hold repair mends the ends that miss the margin and pads no others.
set ::eco(hold_padding) 0
# Hold buffers on paths within the window of setup on global routes go where
# the ends behind them keep this much hold, which covers the margin above and
# the few ps by which routed hold has read apart from global routes. The
# routed repair took the result and activation inputs some 50 ps short again
# behind chains of four hold buffers with a window of 10 ps (run closure-2).
set ::eco(recovery_setup_window) 40    ;# ps
set ::eco(recovery_hold_margin) 14     ;# ps, beyond the 10 ps uncertainty

# SETUP
set ::eco(setup_margin) 10            ;# ps
# Global routes read setup far worse than the routed extraction: -84.1 ps
# against -0.8 ps at the same stage (run closure-19), and the repair on them
# put in 1,985 buffers, 1.5 mW of the top's power at 888 ps, chasing it. So
# that repair mends only what misses by more than 30 ps and leaves the rest
# to the repair on the routed top: 1,798 rebuffers in place of 3,364, the
# top's own power 38.553 to 37.849 mW, 800 ps setup +9.0 to +11.7 ps at
# sign-off (runs closure-20 and closure-21).
set ::eco(route_setup_margin) -30     ;# ps

# ECO ON THE ROUTED BLOCK
# The flat design reads the port paths about 8 ps worse than the top alone:
# its mean clock arrival, which the port budgets count from, takes in the
# slices' flops, which sit about 8 ps ahead of the top's, and the slice's
# timing model reads a little better than its netlist. Run top-tree-h met
# 6 ps of hold and 8 ps of setup alone and missed flat hold by 1.3 ps and
# flat setup by 3.8 ps, so the routed repair keeps 10 and 20 ps in hand.
set ::eco(eco_hold_margin) 10         ;# ps
set ::eco(eco_setup_margin) 20        ;# ps
set ::eco(port_buffer) BUFx4_ASAP7_75t_L
set ::eco(slvt_paths) 40

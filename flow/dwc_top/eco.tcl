# Repair and ECO settings of the top, read by the stages after the clock tree.

# HOLD
# Every port bit needs its capture skew plus the hold uncertainty as delay,
# one or two hold buffers, about 150 um2 over the 1,300 port bits.
set ::eco(hold_margin) 10             ;# ps, beyond the 10 ps uncertainty
set ::eco(hold_buffer) BUFx2_ASAP7_75t_L
set ::eco(max_buffer_share) 0.10

# SETUP
set ::eco(setup_margin) 0

# ECO ON THE ROUTED BLOCK
set ::eco(eco_hold_margin) 2          ;# ps
set ::eco(eco_setup_margin) 8         ;# ps
set ::eco(port_buffer) BUFx4_ASAP7_75t_L
set ::eco(slvt_paths) 40

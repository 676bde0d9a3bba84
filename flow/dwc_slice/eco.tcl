# Repair and ECO settings of the slice, read by the stages after the clock tree.

# HOLD
# Minimum port delays are 0 and the SRAM inputs need about 50 ps of hold, so
# hold buffers land mostly at the pins and in front of the SRAMs. Their area
# is held under 10% of the cell area.
set ::eco(hold_margin) 10             ;# ps, beyond the 10 ps uncertainty
set ::eco(hold_buffer) BUFx2_ASAP7_75t_L
set ::eco(max_buffer_share) 0.10
set ::eco(flat_hold_margin) 6         ;# ps kept for flat timing across the levels

# SETUP
set ::eco(setup_margin) 0

# ECO ON THE ROUTED BLOCK
# Hold is aimed at zero there, because the margin is already in the routed
# slack and every new buffer costs a route.
set ::eco(eco_hold_margin) 2          ;# ps
set ::eco(eco_setup_margin) 8         ;# ps, for the 4 to 7 ps by which the flow reads setup worse than sign-off's extraction
set ::eco(port_buffer) BUFx4_ASAP7_75t_L
set ::eco(slvt_paths) 40              ;# worst setup paths whose LVT cells go to SLVT

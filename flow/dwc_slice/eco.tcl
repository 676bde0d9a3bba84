# Repair and ECO settings of the slice, read by the stages after the clock tree.

# HOLD
# Minimum port delays are 0 and the SRAM inputs need about 50 ps of hold, so
# hold buffers land mostly at the pins and in front of the SRAMs. Their area
# is held under 10% of the cell area. The margin before routing is 14 ps,
# because flat timing reads hold inside a slice 4 to 6 ps worse than the slice
# alone, and with a margin of 10 and more SLVT the slice sized its cells down
# to 52.9% utilization, under the 53% floor (run slice-4).
set ::eco(hold_margin) 14             ;# ps, beyond the 10 ps uncertainty
set ::eco(hold_buffer) BUFx2_ASAP7_75t_L
set ::eco(max_buffer_share) 0.10
set ::eco(flat_hold_margin) 6         ;# ps kept for flat timing across the levels

# SETUP
# With each SRAM behind a clock gate of its own, the placed slice read the
# lane and weight store arithmetic about 28 ps worse than release 1.2's, and
# the routed repair left it 12 ps short (run clock-1), so the repairs before
# routing keep 10 ps in hand.
set ::eco(setup_margin) 10            ;# ps

# ECO ON THE ROUTED BLOCK
# Hold is aimed at zero there, because the margin is already in the routed
# slack and every new buffer costs a route.
set ::eco(eco_hold_margin) 2          ;# ps
set ::eco(eco_setup_margin) 15        ;# ps, for the 4 to 7 ps by which the flow reads setup worse than sign-off's extraction, and the top's period check
set ::eco(port_buffer) BUFx4_ASAP7_75t_L
set ::eco(slvt_paths) 120             ;# worst setup paths whose LVT cells go to SLVT
# Built to 800 ps the slice met setup with 39 ps to spare at sign-off but
# held 32.5% SLVT, over the 32% cap (run trial-1). Cells with slack go back to
# LVT until this share is reached. An SLVT cell spends about half as much
# again as its LVT twin per toggle, and at 29% the slice drew 29.1 mW against
# 28.6 in release 1.3 (run release-9). The margin is wider than the repair's,
# because flat timing read a lane's requantize product 15 ps worse than the
# slice alone, and 1.7 ps short, once the share was taken to 20% at 15 ps
# (run closure-9). Below 20% the slice's own setup at 800 ps fell from 18.2 ps
# to 8.3 ps (12%) and 7.5 ps (every cell that kept the margin on its own),
# run closure-11.
set ::eco(slvt_share) 0.20
set ::eco(lvt_margin) 20              ;# ps

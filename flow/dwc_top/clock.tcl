# Clock tree of the top, read by the clock tree stage.

# TREE
# clk enters at the middle of the south edge. A trunk runs up the spine to a
# junction beside the die centre, and every branch starts there: one tap for
# each grid cell of registers and for each clock gate, the four SRAM clock
# pins, and a small H to the four slice clock pins. The tree builder grows a
# tree below each tap, and the chain from the junction to each tap is padded
# until all taps meet, so that the delay which brings the flops to 470 ps sits
# in the trunk ahead of every branch.
set ::clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock(root_buffer) BUFx12f_ASAP7_75t_L
set ::clock(tap_buffer) BUFx12f_ASAP7_75t_L
# The fabric taps pad their chains beyond the repeaters with BUFx12, which
# has no f: at the same drive its input carries half the capacitance range of
# the f cells, whose low and high ends the timer takes early and late. A chain
# of BUFx12f spread early and late by 2.8% of its delay at SS, one of BUFx12
# by 1.1%.
set ::clock(fabric_padding) BUFx12_ASAP7_75t_L
# The register, gate and SRAM chains pad with BUFx12 too, which spends about
# two thirds of BUFx12f's energy for each ps of delay, because padding drives
# only the next chain buffer. The chains toggle every cycle, and with BUFx12f
# they drew 7.6 mW of the top's own power in run base-13. Padding with BUFx2
# spent a quarter, but its weak stages drive shares of the path and came out
# up to 35 ps earlier than the placement estimate once routed (run clock-2).
set ::clock(chain_padding) BUFx12_ASAP7_75t_L
# The beat gate's chain runs 120 um along the crowded centre channel, so it
# keeps BUFx12f.
set ::clock(strong_padding) {u_distributor.u_beat_gate.u_icg}
set ::clock(wire_layer) M5
set ::clock(max_skew) 25
set ::clock(junction) {215.0 110.0}       ;# um, in the spine, in the centre channel
set ::clock(strip_edges) {12.0 209.0}     ;# um, the fabric strips lie below and above
set ::clock(strip_lanes) {6.0 214.0}      ;# um, middle of each strip
set ::clock(west_column) 23.0             ;# um, east edge of the west column
set ::clock(region_width) 55.0            ;# um, grid cell of a register tap
set ::clock(region_bands) {12.0 104.0 117.0 209.0}
set ::clock(repeater_distance) 60.0       ;# um between chain buffers before padding
set ::clock(step) 16.0                    ;# ps, about one chain buffer at SS
set ::clock(rounds) 5
# Trim: the last chain buffers of a tap are weakened one size at a time until
# the tap meets its aim within the tolerance.
set ::clock(trim_masters) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set ::clock(trim_tolerance) 2.0         ;# ps
set ::clock(trim_rounds) 12
# Splitters: chains with padding to spare move off the junction, about ten
# behind each splitter buffer.
set ::clock(split_padding) 3            ;# chain buffers beyond the repeaters that a chain needs to move
set ::clock(split_fanout) 10            ;# chains a splitter
set ::clock(split_buffers) 2            ;# chain buffers that a splitter's delay replaces
# Common padding: after the balance every one of the 68 chains from the
# junction still had three or four buffers beyond its repeaters, about 64 ps
# that each carried on its own. Those that all chains have, less
# common_keep, move ahead of the junction into the trunk, which every branch
# shares: 638 chain buffers in place of 827 for 3 more trunk buffers, and
# with the trunk's aim below, 136 of them SLVT in place of 437; the top's
# own power 38.054 to 35.670 mW at 888 ps (runs closure-28 and closure-35).
set ::clock(common_keep) 0
set ::clock(sample) 30                    ;# registers a tap whose mean is taken

# TARGETS AT SS
# A slice flop sits about 167 ps after its clock port in the flat design, so
# its port is brought to 300 ps to meet the top's flops at 470 ps. These are
# aims on the placement estimate, and the landing after routing aims taps of
# registers at the flop target too.
set ::clock(flop_target) 470.0
# The routed slice H came out 25 to 32 ps after its aim on the estimate,
# against 19 to 28 ps for the register taps (runs closure-26 to closure-30),
# and the landing ran out of swaps 3 to 6 ps short in three of them, so the
# H aims 4 ps earlier than the 304 ps it had.
set ::clock(slice_port_target) 300.0
# The trunk brings the registers' estimate to this. With no trunk buffer the
# estimate read the tree 40 to 60 ps later than the routed layout (runs
# trial-1 and closure-1), and 515 ps was set for that. With a trunk of four
# to nine buffers it reads only about 20 ps later: the routed taps came out a
# median 19 to 28 ps after their aims, and the landing swapped 442 to 611
# chain buffers to SLVT to bring them back (runs closure-26 to closure-30),
# which costs power. At 500 ps the landing swapped 115 to 237 (runs
# closure-31 to closure-35).
set ::clock(trunk_target) 500.0
set ::clock(sram_ahead) 90.0              ;# ps, middle of the 60 to 120 ps window

# LANDING
# The fabric taps and the slice H are aimed late on the estimate, and once
# routed the routed repair stage swaps chain and tap buffers one at a time to
# the SLVT cell of the same footprint and pins, which moves no wire, until
# each tap lands: the fabric flops below a fabric tap centred in their
# derated window at SS, the slice ports at their aim, and any other tap that
# came out late at the registers' target.
set ::clock(fabric_flops) {u_fabric\.(stage1_|stage2_|credit_stage)}
# With the trunk aimed at 500 ps the earliest fabric flop came out at
# 428.9 ps derated against 430 with a lead of 6 ps (run closure-31), since
# the landing can only take a tap earlier; the fabric taps lead by 10 ps.
set ::clock(fabric_lead) 10.0             ;# ps on the estimate
set ::clock(fabric_window) {430.0 510.0}  ;# ps, SS derated
# The flat clock report times a slice port at the pins that its net feeds
# inside the slice, 6.8 ps after the top's own arrival at the slice pin in
# run top-clock-c.
set ::clock(slice_port_aim) 300.0         ;# ps, SS
set ::clock(slice_port_inside) 6.8        ;# ps
set ::clock(land_rounds) 12

# USEFUL SKEW
# At 800 ps the stream inputs miss setup at the parser's header registers, at
# the gather's result sideband and at the result and beat gates' enables,
# whose taps came out up to 73 ps ahead of the slices' flops (run release-9,
# flat timing at SS). Paths launched from the same taps have 54 to 93 ps to
# spare there, so those taps aim later by the ps listed, which the landing
# after routing keeps. A tap takes the first pattern that most of its
# registers, or of its clock gates, match. These are port registers, which
# sign-off holds within 5% of the period of their mean arrival (40 ps at
# 800 ps): aimed 40 ps late, the parser's came out 50.6 ps from it (run
# release-10), so no tap aims more than 25 ps late. The tap of the parser's
# frame checks took the latest flop of the top (its leaves 27 ps apart in
# the west column) and the project's derated skew to 107.7 ps against 100
# (run closure-19), with 30 ps of setup to spare at those checks, so a tap
# that is mostly checks aims 15 ps late.
set ::clock(late_registers) {
  {^u_parser\.check_} 15.0
  {^u_parser\.} 25.0
  {^u_gather\.(res_tkeep|res_tlast|arrive_|out_rank|popped_last|queue_)} 25.0
  {^u_gather\.g_out_gate} 25.0
  {^u_distributor\.u_beat_gate} 25.0
}

# MACRO CLOCK PINS
set ::clock(block_sinks) {dwc_slice}
set ::clock(early_sinks) {fakeram_256x128 fakeram7_64x256}
set ::clock(early_gate) ICGx8DC_ASAP7_75t_L    ;# each SRAM's own clock gate, at its pin
set ::clock(gate_reach) 60.0            ;# um, a gate whose registers spread wider gets taps below it
# The result and holding registers have a clock gate for each byte, sixteen
# in the gather's column, and each gate has a padded chain of its own, about
# 1.7 mW in all at 888 ps (run release-9). Gates within gate_cluster um could
# share one tap and chain (61 to 49 taps, about 1.1 mW less), but on this
# tree that left 800 ps setup at -6.6 ps on the flow's reading against
# +10.5 ps without, and the hold cells at 9.3% of the cell area against 8.5%
# (runs closure-17 and closure-16), so no gates share a tap (0 um).
set ::clock(gate_cluster) 0.0           ;# um from a shared tap's first gate
# The beat gate takes its enable from the stream input, and moves only part
# of the way from the west column, to the middle of the west channel.
set ::clock(gate_places) {
  u_distributor.u_beat_gate.u_icg {95.0 110.0}
}

# The header-size gates' registers follow their activation pins along the
# west column. Taps of their own would each reach them round the centre
# channel's west end, about 480 ps late, so the tree builder grows one small
# tree below each gate instead.
set ::clock(gate_reaches) {
  u_parser.u_width_gate.u_icg 120.0
  u_parser.u_height_gate.u_icg 120.0
  u_parser.u_channels_gate.u_icg 120.0
}

# The result register's gates take their enable from res_tready. The
# registers of a gate follow their pins along the east window, up to 80 um
# apart, and a gate moved to the junction for that then needed 114 ps of
# buffers to bring res_tready's enable 200 um west (-158.4 ps at 800 ps after
# routing, run closure-37), so each stays beside its registers with a small
# tree below it.
for {set part 0} {$part < 8} {incr part} {
  dict set ::clock(gate_reaches) [format {u_gather.g_out_gate\[%d\].u_gate.u_icg} $part] 120.0
}

# Clock tree of the top, read by the clock tree stage.

# TRUNK
# clk enters at the middle of the south edge. The trunk runs up the spine to
# the die centre, where a small H reaches the four slice clock pins, and the
# delay that brings every flop to 470 ps sits in the trunk ahead of its first
# branch, so that at least 250 ps is common to every sink.
set ::clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock(root_buffer) BUFx12f_ASAP7_75t_L
set ::clock(wire_layer) M5
set ::clock(common_delay) 250         ;# ps shared by every sink
set ::clock(trunk_buffer) BUFx12f_ASAP7_75t_L
set ::clock(trunk_target) 470         ;# ps, mean of the top's registers on the placement estimate

# TARGETS AT SS
set ::clock(flop_insertion) {445 495}     ;# every core flop, flat
set ::clock(fabric_insertion) {455 485}   ;# fabric strips
set ::clock(slice_port) {265 275}         ;# each slice clock pin
set ::clock(max_skew) 25

# SLICES
# The slice clock pins stay off the tree while it is built and hang on the
# end of the trunk, so that the tree builder does not balance them against
# its own registers on the slices' model latency.
set ::clock(block_sinks) {dwc_slice}
set ::clock(block_port) $::clock(slice_port)

# SRAM CLOCKS
set ::clock(early_sinks) {fakeram_256x128 fakeram7_64x256}
set ::clock(early_by) {60 120}
set ::clock(early_buffer) BUFx12f_ASAP7_75t_L
set ::clock(early_reach) 0.75

# RING CLOCK
# ring_clk runs at 200 MHz on the ring node and bank alone, with no target
# against clk, because the two are asynchronous.
set ::clock(ring_max_skew) 50

# Clock tree of the slice, read by the clock tree stage.

# TREE
# The slice owns the spread from its clock port to its flops, 200 ps +/- 20 ps
# at SS, so that the top can balance all four copies at their ports.
set ::clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock(root_buffer) BUFx12f_ASAP7_75t_L
set ::clock(wire_layer) M5            ;# the platform's clock wire estimate is nearly three times M5's
set ::clock(max_skew) 40              ;# ps, the whole window of 200 ps +/- 20 ps
set ::clock(insertion) 200            ;# ps from the clock port to the flops

# The lane adders end about 10 ps short at placement, and the gated branches
# of the tree cost them another 25 ps of skew and derate. Half the window is
# therefore given to skew on purpose.
set ::clock(useful_skew) 20           ;# ps

# SRAM CLOCKS
# The line-buffer SRAMs are taken off the tree while it is built and hung on
# it afterwards, 60 to 120 ps ahead of the flops, which gives the line-buffer
# read its margin and saves most of the SRAM hold buffers.
set ::clock(early_sinks) {fakeram_256x64}
set ::clock(early_by) {60 120}        ;# ps ahead of the flops
set ::clock(early_buffer) BUFx12f_ASAP7_75t_L
set ::clock(early_gate) ICGx8DC_ASAP7_75t_L    ;# each SRAM's own clock gate, at its pin
set ::clock(early_reach) 0.75         ;# share of the way from the root buffer to the SRAMs

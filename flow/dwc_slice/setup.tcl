# FILES
set ::block_sdc constraints/dwc_slice.func.sdc
set ::block_macro_lefs [list [kit_macro_lef fakeram_256x64]]
set ::block_macro_libs [list [kit_macro_lib fakeram_256x64]]

# FLOORPLAN
set ::floorplan(utilization) 0.54     ;# cells, taps and SRAMs over the core, final database
set ::floorplan(growth) 1.25          ;# cell area from synthesis to the final database: scan, repair, tree, hold
set ::floorplan(aspect) 1.5           ;# width over height
set ::floorplan(die) {139.752 93.150}  ;# um, the outline at RTL freeze
set ::floorplan(core_margin) 1.08     ;# die edge to core, both axes
set ::floorplan(sram_gap) 8.0         ;# routing gap in front of each SRAM column
set ::floorplan(sram_halo_y) 1.08
set ::floorplan(sram_gap_y) 0.54       ;# between the two SRAMs of a column

# PINS
set ::pins(layer) M4
set ::pins(length) 0.192

# ROUTING
set ::routing(min_layer) M2
set ::routing(max_layer) M6

# POWER
set ::power(pin_layer) M6

# SCAN
set ::scan(chains) {clk 0 12}        ;# clock, first chain, chain count
set ::scan(max_length) 512
set ::scan(excluded) {}
set ::scan(no_chain_end) {}
set ::scan(band) 5.4                 ;# serpentine band height, um

# SPARES
set ::spares(pitch) 30.0            ;# um, grid of clusters
set ::spares(max_distance) 25.0     ;# um, any free point of the core to a cluster centre

# PLACEMENT
set ::place(density) 0.62
# Repair may size into SLVT up to seven times a cell's leakage. At 3 the
# slice with the SRAM clock gates ended 0.7 ps from setup at sign-off and
# 7 ps short of its period in the top's timing model (run datapath-1). At 7
# it met setup by 43 ps at the flow's final stage (run slice-4), and SLVT
# leaks about 0.1 mW a slice at TT.
set ::place(leakage_limit) 7
set ::routing(end_iteration) 64

# FILES
set ::block_sdc constraints/dwc_top.func.sdc
set slice_views [file join [file dirname $::build_dir] dwc_slice]
set ::block_macro_lefs [list [kit_macro_lef fakeram_256x128] [kit_macro_lef fakeram7_64x256] \
  [flow_env SLICE_LEF $slice_views/dwc_slice.lef]]
# The slice's timing models of the session's grade
set slice_model [flow_grade_name dwc_slice $::grade]
set slice_lib [flow_env SLICE_LIB $slice_views/${slice_model}_ss.lib]
set ::block_macro_libs [list [kit_macro_lib fakeram_256x128] [kit_macro_lib fakeram7_64x256] $slice_lib]
foreach corner {ss tt ff} {
  set ::block_macro_corner_libs($slice_lib,$corner) [file join [file dirname $slice_lib] ${slice_model}_$corner.lib]
}

# FLOORPLAN
set ::floorplan(aspect) 2.0           ;# width over height
set ::floorplan(core_margin) 1.08
set ::floorplan(strip) 10.0           ;# fabric strips along the south and north edges
set ::floorplan(channel) 12.0         ;# plain channel between the slice rows
set ::floorplan(west_column) 22.0     ;# activation input
set ::floorplan(east_column) 70.0     ;# staging SRAMs and result stream
set ::floorplan(sram_halo) 2.0
set ::floorplan(slice_halo) 0.54

# PINS
set ::pins(layer_vertical_edge) M4
set ::pins(layer_horizontal_edge) M5
set ::pins(length) 0.192
set ::pins(middle_window) 64.0       ;# clock, ring and test pins at the middle of the south edge

# ROUTING
set ::routing(min_layer) M2
set ::routing(max_layer) M7
set ::routing(end_iteration) 64

# SCAN
set ::scan(chains) {clk 48 10 ring_clk 58 1}
set ::scan(max_length) 512
set ::scan(excluded) {u_reset_sync.* u_parser.u_port_reset.* u_gather.u_port_reset.* u_ring.u_ring_reset_ring.* \
  u_ring.u_core_reset_ring.* u_ring.u_ring_reset_core.*}
set ::scan(no_chain_end) {*.meta$*}   ;# a first synchronizer stage never ends a chain
set ::scan(band) 10.8

# SPARES
# The mouth of the centre channel, beside the west column, stays free of them.
set ::spares(pitch) 50.0
set ::spares(max_distance) 40.0
set ::spares(keepout) {{23.06 104.3 40.0 116.0}}

# PLACEMENT
set ::place(density) 0.55
set ::place(port_buffer) BUFx4_ASAP7_75t_L
# The activation port buffers stand in the west column with the parser's
# registers. Outside it they filled the mouth of the centre channel, whose
# first detailed route then took 140 nets 230 um round by the north strip
# (run final-1).
set ::place(fenced_ports) {activation_west {act_*}}

{
  "top": "dwc_top",
  "files": [
    "rtl/dwc_pkg.sv",
    "rtl/dwc_ring_pkg.sv",
    "rtl/dwc_clock_gate.sv",
    "rtl/dwc_desc_sram.sv",
    "rtl/dwc_fabric.sv",
    "rtl/dwc_lb_sram.sv",
    "rtl/dwc_reg_bank.sv",
    "rtl/dwc_reset_sync.sv",
    "rtl/dwc_ring.sv",
    "rtl/dwc_ring_node.sv",
    "rtl/dwc_slice.sv",
    "rtl/dwc_slice_crossbar.sv",
    "rtl/dwc_slice_lane.sv",
    "rtl/dwc_slice_line_buffer.sv",
    "rtl/dwc_slice_requantize.sv",
    "rtl/dwc_slice_weight_store.sv",
    "rtl/dwc_slice_window.sv",
    "rtl/dwc_stage_sram.sv",
    "rtl/dwc_sync.sv",
    "rtl/dwc_top.sv",
    "rtl/dwc_top_cursor.sv",
    "rtl/dwc_top_distributor.sv",
    "rtl/dwc_top_gather.sv",
    "rtl/dwc_top_layer_fifo.sv",
    "rtl/dwc_top_parser.sv",
    "rtl/dwc_top_scheduler.sv",
    "rtl/dwc_top_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dwc_tb",
    "files": [
      "tb/dwc_tb_pkg.sv",
      "tb/dwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=overlap",
      "+test=memories +seed=1",
      "+test=resets +seed=1 +ring_phase_ns=1.37",
      "+test=reset_sweep +seed=1 +ring_phase_ns=0.53",
      "+test=fabric +seed=3 +verilator+rand+reset+2",
      "+test=ring +seed=1 +ring_phase_ns=2.77",
      "+test=mixed +seed=2 +ring_phase_ns=4.4",
      "+test=tlast +seed=1",
      "+test=tlast_next +seed=1 +ring_phase_ns=2.13",
      "+test=tlast_clear +seed=1 +ring_phase_ns=1.91"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "dwc_slice",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

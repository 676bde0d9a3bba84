# The top's sign-off settings that both grades share. Each grade's
# configuration (dwc_top and dwc_top_1250mhz) includes this file beside its
# limits and sets its own timing modes, which name the grade, and the slice's
# views and sign-off run of that grade.

# The layout flow's build folder, set by make
[vars]
build = "build"

# Layout from the flow, with the slices' layouts in its GDS
[files]
synth = "$build/dwc_top/1_synth.v"
def = "$build/dwc_top/9_final.def"
gds = "$build/dwc_top/dwc_top.gds"

# Goals of both grades. The workload's energy must be at most 90% of release
# 1.2's design rebuilt by this flow (run base-13: 2642.599 nJ, 169.003 mW over
# 15636.37 ns), the bar of release 1.3, which the 1.25 GHz grade keeps; and the
# workload's rate must stay at release 1.2's.
[[goal]]
figure = "workload_energy_nj"
max = 2378.34

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 31869

# Reported beside them. The workload's two layers of 128 live channels at
# W = 128 and H = 16 give 524,288 output pixels.
[[goal]]
figure = "power_mw"

[[goal]]
figure = "energy_per_pixel_pj"
value = "workload_energy_nj * 1000.0 / 524288"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/dwc_sram_model.sv"]

# Runs of the bench beyond the design's twelve: the second resets run repeats
# the first with another seed and a random start, and ranking and widths check
# the arithmetic and the order that equivalence carries onto the netlists.
# The last four check the register and reset races (a CTRL write against a
# header, two layer ends in one cycle, a write around a ring reset alone, and
# the stream handshakes at the core reset's edge). They run on the RTL alone.
[[extra_bench]]
top = "dwc_tb"
files = ["tb/dwc_tb_pkg.sv", "tb/dwc_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=resets +seed=2 +ring_phase_ns=3.91 +verilator+rand+reset+2",
  "+test=ranking +seed=1",
  "+test=widths +seed=1",
  "+test=ctrl_header +seed=1 +ring_phase_ns=3.29",
  "+test=layers_tie +seed=1",
  "+test=write_ring_reset +seed=1 +ring_phase_ns=0.71",
  "+test=stream_reset_edge +seed=1 +ring_phase_ns=2.41",
]

# Scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop but the reset synchronizers for a scan flop after the floorplan and stitches the chains after global placement"

# Beat type and the low rank bits of the result stream
[[allow]]
what = "constant_output"
names = ["res_tuser[0]", "res_tuser[1]", "res_tuser[2]", "res_tuser[3]"]
reason = "a result beat is always a pixel beat (type 0), and its rank 64g+4s has its two low bits at 0"

# Clock-domain crossings of the register ring. Both reset pins are
# synchronized, assertion and release, in every domain that they reset, and
# test_mode bypasses those synchronizers only in the test modes.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in each clock domain that it resets, and only the synchronized copies reach other registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req_toggle", "u_ring.u_bank.ack_toggle"]
reason = "request and acknowledge toggles of the ring access handshake, one two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.req_register", "u_ring.u_node.req_write", "u_ring.u_node.req_data"]
reason = "the ring side holds the request while the handshake is open, and the core side takes it only when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bank.rsp_status", "u_ring.u_bank.rsp_data"]
reason = "the core side changes the response only when it executes a request, together with the acknowledge toggle, and the ring side reads it only while the synchronized acknowledge closes the handshake of the access it follows, in which no further request can have been sent, then keeps its own copy; every status decision of the ring side comes from ring_clk registers and the synchronizer outputs"

# The same crossing as it stood before the ring node took the response only
# under a closed handshake: a clk flag that a reset raised, read by the answer
# unsynchronized. The crossings check must refuse it on the synthesized
# netlist, which is all that it reads.
[[fault]]
patch = "tests/faults/raw_reset_flag.patch"
build = "make crossing-netlist-dwc_top"
fails = "crossings"

# Bumps 50 um apart on each rail, VSS rows between the VDD rows, over the M9
# straps. Each bump feeds its strap at five points under a 16 um pad.
[power]
# BEGIN BUMPS (written by scripts/bump_sources.py)
sources.VDD = [
  ["M9", 16.28, 5.98], ["M9", 16.28, 6.30], ["M9", 16.28, 10.30], ["M9", 16.28, 14.30], ["M9", 16.28, 18.30],
  ["M9", 66.28, 5.98], ["M9", 66.28, 6.30], ["M9", 66.28, 10.30], ["M9", 66.28, 14.30], ["M9", 66.28, 18.30],
  ["M9", 116.28, 5.98], ["M9", 116.28, 6.30], ["M9", 116.28, 10.30], ["M9", 116.28, 14.30], ["M9", 116.28, 18.30],
  ["M9", 166.28, 5.98], ["M9", 166.28, 6.30], ["M9", 166.28, 10.30], ["M9", 166.28, 14.30], ["M9", 166.28, 18.30],
  ["M9", 216.28, 5.98], ["M9", 216.28, 6.30], ["M9", 216.28, 10.30], ["M9", 216.28, 14.30], ["M9", 216.28, 18.30],
  ["M9", 266.28, 5.98], ["M9", 266.28, 6.30], ["M9", 266.28, 10.30], ["M9", 266.28, 14.30], ["M9", 266.28, 18.30],
  ["M9", 316.28, 5.98], ["M9", 316.28, 6.30], ["M9", 316.28, 10.30], ["M9", 316.28, 14.30], ["M9", 316.28, 18.30],
  ["M9", 366.28, 5.98], ["M9", 366.28, 6.30], ["M9", 366.28, 10.30], ["M9", 366.28, 14.30], ["M9", 366.28, 18.30],
  ["M9", 416.28, 5.98], ["M9", 416.28, 6.30], ["M9", 416.28, 10.30], ["M9", 416.28, 14.30], ["M9", 416.28, 18.30],
  ["M9", 16.28, 52.30], ["M9", 16.28, 56.30], ["M9", 16.28, 60.30], ["M9", 16.28, 64.30], ["M9", 16.28, 68.30],
  ["M9", 66.28, 52.30], ["M9", 66.28, 56.30], ["M9", 66.28, 60.30], ["M9", 66.28, 64.30], ["M9", 66.28, 68.30],
  ["M9", 116.28, 52.30], ["M9", 116.28, 56.30], ["M9", 116.28, 60.30], ["M9", 116.28, 64.30], ["M9", 116.28, 68.30],
  ["M9", 166.28, 52.30], ["M9", 166.28, 56.30], ["M9", 166.28, 60.30], ["M9", 166.28, 64.30], ["M9", 166.28, 68.30],
  ["M9", 216.28, 52.30], ["M9", 216.28, 56.30], ["M9", 216.28, 60.30], ["M9", 216.28, 64.30], ["M9", 216.28, 68.30],
  ["M9", 266.28, 52.30], ["M9", 266.28, 56.30], ["M9", 266.28, 60.30], ["M9", 266.28, 64.30], ["M9", 266.28, 68.30],
  ["M9", 316.28, 52.30], ["M9", 316.28, 56.30], ["M9", 316.28, 60.30], ["M9", 316.28, 64.30], ["M9", 316.28, 68.30],
  ["M9", 366.28, 52.30], ["M9", 366.28, 56.30], ["M9", 366.28, 60.30], ["M9", 366.28, 64.30], ["M9", 366.28, 68.30],
  ["M9", 416.28, 52.30], ["M9", 416.28, 56.30], ["M9", 416.28, 60.30], ["M9", 416.28, 64.30], ["M9", 416.28, 68.30],
  ["M9", 16.28, 102.30], ["M9", 16.28, 106.30], ["M9", 16.28, 110.30], ["M9", 16.28, 114.30], ["M9", 16.28, 118.30],
  ["M9", 66.28, 102.30], ["M9", 66.28, 106.30], ["M9", 66.28, 110.30], ["M9", 66.28, 114.30], ["M9", 66.28, 118.30],
  ["M9", 116.28, 102.30], ["M9", 116.28, 106.30], ["M9", 116.28, 110.30], ["M9", 116.28, 114.30], ["M9", 116.28, 118.30],
  ["M9", 166.28, 102.30], ["M9", 166.28, 106.30], ["M9", 166.28, 110.30], ["M9", 166.28, 114.30], ["M9", 166.28, 118.30],
  ["M9", 216.28, 102.30], ["M9", 216.28, 106.30], ["M9", 216.28, 110.30], ["M9", 216.28, 114.30], ["M9", 216.28, 118.30],
  ["M9", 266.28, 102.30], ["M9", 266.28, 106.30], ["M9", 266.28, 110.30], ["M9", 266.28, 114.30], ["M9", 266.28, 118.30],
  ["M9", 316.28, 102.30], ["M9", 316.28, 106.30], ["M9", 316.28, 110.30], ["M9", 316.28, 114.30], ["M9", 316.28, 118.30],
  ["M9", 366.28, 102.30], ["M9", 366.28, 106.30], ["M9", 366.28, 110.30], ["M9", 366.28, 114.30], ["M9", 366.28, 118.30],
  ["M9", 416.28, 102.30], ["M9", 416.28, 106.30], ["M9", 416.28, 110.30], ["M9", 416.28, 114.30], ["M9", 416.28, 118.30],
  ["M9", 16.28, 152.30], ["M9", 16.28, 156.30], ["M9", 16.28, 160.30], ["M9", 16.28, 164.30], ["M9", 16.28, 168.30],
  ["M9", 66.28, 152.30], ["M9", 66.28, 156.30], ["M9", 66.28, 160.30], ["M9", 66.28, 164.30], ["M9", 66.28, 168.30],
  ["M9", 116.28, 152.30], ["M9", 116.28, 156.30], ["M9", 116.28, 160.30], ["M9", 116.28, 164.30], ["M9", 116.28, 168.30],
  ["M9", 166.28, 152.30], ["M9", 166.28, 156.30], ["M9", 166.28, 160.30], ["M9", 166.28, 164.30], ["M9", 166.28, 168.30],
  ["M9", 216.28, 152.30], ["M9", 216.28, 156.30], ["M9", 216.28, 160.30], ["M9", 216.28, 164.30], ["M9", 216.28, 168.30],
  ["M9", 266.28, 152.30], ["M9", 266.28, 156.30], ["M9", 266.28, 160.30], ["M9", 266.28, 164.30], ["M9", 266.28, 168.30],
  ["M9", 316.28, 152.30], ["M9", 316.28, 156.30], ["M9", 316.28, 160.30], ["M9", 316.28, 164.30], ["M9", 316.28, 168.30],
  ["M9", 366.28, 152.30], ["M9", 366.28, 156.30], ["M9", 366.28, 160.30], ["M9", 366.28, 164.30], ["M9", 366.28, 168.30],
  ["M9", 416.28, 152.30], ["M9", 416.28, 156.30], ["M9", 416.28, 160.30], ["M9", 416.28, 164.30], ["M9", 416.28, 168.30],
  ["M9", 16.28, 202.30], ["M9", 16.28, 206.30], ["M9", 16.28, 210.30], ["M9", 16.28, 214.30], ["M9", 16.28, 215.78],
  ["M9", 66.28, 202.30], ["M9", 66.28, 206.30], ["M9", 66.28, 210.30], ["M9", 66.28, 214.30], ["M9", 66.28, 215.78],
  ["M9", 116.28, 202.30], ["M9", 116.28, 206.30], ["M9", 116.28, 210.30], ["M9", 116.28, 214.30], ["M9", 116.28, 215.78],
  ["M9", 166.28, 202.30], ["M9", 166.28, 206.30], ["M9", 166.28, 210.30], ["M9", 166.28, 214.30], ["M9", 166.28, 215.78],
  ["M9", 216.28, 202.30], ["M9", 216.28, 206.30], ["M9", 216.28, 210.30], ["M9", 216.28, 214.30], ["M9", 216.28, 215.78],
  ["M9", 266.28, 202.30], ["M9", 266.28, 206.30], ["M9", 266.28, 210.30], ["M9", 266.28, 214.30], ["M9", 266.28, 215.78],
  ["M9", 316.28, 202.30], ["M9", 316.28, 206.30], ["M9", 316.28, 210.30], ["M9", 316.28, 214.30], ["M9", 316.28, 215.78],
  ["M9", 366.28, 202.30], ["M9", 366.28, 206.30], ["M9", 366.28, 210.30], ["M9", 366.28, 214.30], ["M9", 366.28, 215.78],
  ["M9", 416.28, 202.30], ["M9", 416.28, 206.30], ["M9", 416.28, 210.30], ["M9", 416.28, 214.30], ["M9", 416.28, 215.78],
]
sources.VSS = [
  ["M9", 43.48, 27.30], ["M9", 43.48, 31.30], ["M9", 43.48, 35.30], ["M9", 43.48, 39.30], ["M9", 43.48, 43.30],
  ["M9", 93.48, 27.30], ["M9", 93.48, 31.30], ["M9", 93.48, 35.30], ["M9", 93.48, 39.30], ["M9", 93.48, 43.30],
  ["M9", 143.48, 27.30], ["M9", 143.48, 31.30], ["M9", 143.48, 35.30], ["M9", 143.48, 39.30], ["M9", 143.48, 43.30],
  ["M9", 193.48, 27.30], ["M9", 193.48, 31.30], ["M9", 193.48, 35.30], ["M9", 193.48, 39.30], ["M9", 193.48, 43.30],
  ["M9", 243.48, 27.30], ["M9", 243.48, 31.30], ["M9", 243.48, 35.30], ["M9", 243.48, 39.30], ["M9", 243.48, 43.30],
  ["M9", 293.48, 27.30], ["M9", 293.48, 31.30], ["M9", 293.48, 35.30], ["M9", 293.48, 39.30], ["M9", 293.48, 43.30],
  ["M9", 343.48, 27.30], ["M9", 343.48, 31.30], ["M9", 343.48, 35.30], ["M9", 343.48, 39.30], ["M9", 343.48, 43.30],
  ["M9", 393.48, 27.30], ["M9", 393.48, 31.30], ["M9", 393.48, 35.30], ["M9", 393.48, 39.30], ["M9", 393.48, 43.30],
  ["M9", 43.48, 77.30], ["M9", 43.48, 81.30], ["M9", 43.48, 85.30], ["M9", 43.48, 89.30], ["M9", 43.48, 93.30],
  ["M9", 93.48, 77.30], ["M9", 93.48, 81.30], ["M9", 93.48, 85.30], ["M9", 93.48, 89.30], ["M9", 93.48, 93.30],
  ["M9", 143.48, 77.30], ["M9", 143.48, 81.30], ["M9", 143.48, 85.30], ["M9", 143.48, 89.30], ["M9", 143.48, 93.30],
  ["M9", 193.48, 77.30], ["M9", 193.48, 81.30], ["M9", 193.48, 85.30], ["M9", 193.48, 89.30], ["M9", 193.48, 93.30],
  ["M9", 243.48, 77.30], ["M9", 243.48, 81.30], ["M9", 243.48, 85.30], ["M9", 243.48, 89.30], ["M9", 243.48, 93.30],
  ["M9", 293.48, 77.30], ["M9", 293.48, 81.30], ["M9", 293.48, 85.30], ["M9", 293.48, 89.30], ["M9", 293.48, 93.30],
  ["M9", 343.48, 77.30], ["M9", 343.48, 81.30], ["M9", 343.48, 85.30], ["M9", 343.48, 89.30], ["M9", 343.48, 93.30],
  ["M9", 393.48, 77.30], ["M9", 393.48, 81.30], ["M9", 393.48, 85.30], ["M9", 393.48, 89.30], ["M9", 393.48, 93.30],
  ["M9", 43.48, 127.30], ["M9", 43.48, 131.30], ["M9", 43.48, 135.30], ["M9", 43.48, 139.30], ["M9", 43.48, 143.30],
  ["M9", 93.48, 127.30], ["M9", 93.48, 131.30], ["M9", 93.48, 135.30], ["M9", 93.48, 139.30], ["M9", 93.48, 143.30],
  ["M9", 143.48, 127.30], ["M9", 143.48, 131.30], ["M9", 143.48, 135.30], ["M9", 143.48, 139.30], ["M9", 143.48, 143.30],
  ["M9", 193.48, 127.30], ["M9", 193.48, 131.30], ["M9", 193.48, 135.30], ["M9", 193.48, 139.30], ["M9", 193.48, 143.30],
  ["M9", 243.48, 127.30], ["M9", 243.48, 131.30], ["M9", 243.48, 135.30], ["M9", 243.48, 139.30], ["M9", 243.48, 143.30],
  ["M9", 293.48, 127.30], ["M9", 293.48, 131.30], ["M9", 293.48, 135.30], ["M9", 293.48, 139.30], ["M9", 293.48, 143.30],
  ["M9", 343.48, 127.30], ["M9", 343.48, 131.30], ["M9", 343.48, 135.30], ["M9", 343.48, 139.30], ["M9", 343.48, 143.30],
  ["M9", 393.48, 127.30], ["M9", 393.48, 131.30], ["M9", 393.48, 135.30], ["M9", 393.48, 139.30], ["M9", 393.48, 143.30],
  ["M9", 43.48, 177.30], ["M9", 43.48, 181.30], ["M9", 43.48, 185.30], ["M9", 43.48, 189.30], ["M9", 43.48, 193.30],
  ["M9", 93.48, 177.30], ["M9", 93.48, 181.30], ["M9", 93.48, 185.30], ["M9", 93.48, 189.30], ["M9", 93.48, 193.30],
  ["M9", 143.48, 177.30], ["M9", 143.48, 181.30], ["M9", 143.48, 185.30], ["M9", 143.48, 189.30], ["M9", 143.48, 193.30],
  ["M9", 193.48, 177.30], ["M9", 193.48, 181.30], ["M9", 193.48, 185.30], ["M9", 193.48, 189.30], ["M9", 193.48, 193.30],
  ["M9", 243.48, 177.30], ["M9", 243.48, 181.30], ["M9", 243.48, 185.30], ["M9", 243.48, 189.30], ["M9", 243.48, 193.30],
  ["M9", 293.48, 177.30], ["M9", 293.48, 181.30], ["M9", 293.48, 185.30], ["M9", 293.48, 189.30], ["M9", 293.48, 193.30],
  ["M9", 343.48, 177.30], ["M9", 343.48, 181.30], ["M9", 343.48, 185.30], ["M9", 343.48, 189.30], ["M9", 343.48, 193.30],
  ["M9", 393.48, 177.30], ["M9", 393.48, 181.30], ["M9", 393.48, 185.30], ["M9", 393.48, 189.30], ["M9", 393.48, 193.30],
]
# END BUMPS

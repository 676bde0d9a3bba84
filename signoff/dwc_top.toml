include = "signoff/dwc_top.limits.toml"
design = "designs/dwc_top.json"

# The layout flow's build folder, set by make
[vars]
build = "build"

# Layout from the flow, with the slices' layouts in its GDS
[files]
synth = "$build/dwc_top/1_synth.v"
def = "$build/dwc_top/9_final.def"
gds = "$build/dwc_top/dwc_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/dwc_sram_model.sv"]

# Hardened slice, placed four times; its views come from the slice's layout,
# and its whole run lies beside the top's
[[macro]]
name = "dwc_slice"
lef = "$build/dwc_slice/dwc_slice.lef"
gds = "$build/dwc_slice/dwc_slice.gds"
lib = { slow = "$build/dwc_slice/dwc_slice_ss.lib", typical = "$build/dwc_slice/dwc_slice_tt.lib", fast = "$build/dwc_slice/dwc_slice_ff.lib" }
report = "$build/signoff/dwc_slice/report.json"

# Timing modes of the layout
[[mode]]
name = "func"
sdc = ["constraints/dwc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwc_top.shift.sdc"]

# Scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop but the reset synchronizers for a scan flop after the floorplan and stitches the chains after global placement"

# Bumps 50 um apart on each rail, VSS between the VDD bumps, over the M9
# straps. Each bump feeds its strap at five points under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 16.18, 5.98], ["M9", 16.18, 6.3], ["M9", 16.18, 10.3], ["M9", 16.18, 14.3], ["M9", 16.18, 18.3],
  ["M9", 66.18, 5.98], ["M9", 66.18, 6.3], ["M9", 66.18, 10.3], ["M9", 66.18, 14.3], ["M9", 66.18, 18.3],
  ["M9", 116.18, 5.98], ["M9", 116.18, 6.3], ["M9", 116.18, 10.3], ["M9", 116.18, 14.3], ["M9", 116.18, 18.3],
  ["M9", 166.18, 5.98], ["M9", 166.18, 6.3], ["M9", 166.18, 10.3], ["M9", 166.18, 14.3], ["M9", 166.18, 18.3],
  ["M9", 216.18, 5.98], ["M9", 216.18, 6.3], ["M9", 216.18, 10.3], ["M9", 216.18, 14.3], ["M9", 216.18, 18.3],
  ["M9", 266.18, 5.98], ["M9", 266.18, 6.3], ["M9", 266.18, 10.3], ["M9", 266.18, 14.3], ["M9", 266.18, 18.3],
  ["M9", 316.18, 5.98], ["M9", 316.18, 6.3], ["M9", 316.18, 10.3], ["M9", 316.18, 14.3], ["M9", 316.18, 18.3],
  ["M9", 366.18, 5.98], ["M9", 366.18, 6.3], ["M9", 366.18, 10.3], ["M9", 366.18, 14.3], ["M9", 366.18, 18.3],
  ["M9", 416.18, 5.98], ["M9", 416.18, 6.3], ["M9", 416.18, 10.3], ["M9", 416.18, 14.3], ["M9", 416.18, 18.3],
  ["M9", 16.18, 52.3], ["M9", 16.18, 56.3], ["M9", 16.18, 60.3], ["M9", 16.18, 64.3], ["M9", 16.18, 68.3],
  ["M9", 66.18, 52.3], ["M9", 66.18, 56.3], ["M9", 66.18, 60.3], ["M9", 66.18, 64.3], ["M9", 66.18, 68.3],
  ["M9", 116.18, 52.3], ["M9", 116.18, 56.3], ["M9", 116.18, 60.3], ["M9", 116.18, 64.3], ["M9", 116.18, 68.3],
  ["M9", 166.18, 52.3], ["M9", 166.18, 56.3], ["M9", 166.18, 60.3], ["M9", 166.18, 64.3], ["M9", 166.18, 68.3],
  ["M9", 216.18, 52.3], ["M9", 216.18, 56.3], ["M9", 216.18, 60.3], ["M9", 216.18, 64.3], ["M9", 216.18, 68.3],
  ["M9", 266.18, 52.3], ["M9", 266.18, 56.3], ["M9", 266.18, 60.3], ["M9", 266.18, 64.3], ["M9", 266.18, 68.3],
  ["M9", 316.18, 52.3], ["M9", 316.18, 56.3], ["M9", 316.18, 60.3], ["M9", 316.18, 64.3], ["M9", 316.18, 68.3],
  ["M9", 366.18, 52.3], ["M9", 366.18, 56.3], ["M9", 366.18, 60.3], ["M9", 366.18, 64.3], ["M9", 366.18, 68.3],
  ["M9", 416.18, 52.3], ["M9", 416.18, 56.3], ["M9", 416.18, 60.3], ["M9", 416.18, 64.3], ["M9", 416.18, 68.3],
  ["M9", 16.18, 102.3], ["M9", 16.18, 106.3], ["M9", 16.18, 110.3], ["M9", 16.18, 114.3], ["M9", 16.18, 118.3],
  ["M9", 66.18, 102.3], ["M9", 66.18, 106.3], ["M9", 66.18, 110.3], ["M9", 66.18, 114.3], ["M9", 66.18, 118.3],
  ["M9", 116.18, 102.3], ["M9", 116.18, 106.3], ["M9", 116.18, 110.3], ["M9", 116.18, 114.3], ["M9", 116.18, 118.3],
  ["M9", 166.18, 102.3], ["M9", 166.18, 106.3], ["M9", 166.18, 110.3], ["M9", 166.18, 114.3], ["M9", 166.18, 118.3],
  ["M9", 216.18, 102.3], ["M9", 216.18, 106.3], ["M9", 216.18, 110.3], ["M9", 216.18, 114.3], ["M9", 216.18, 118.3],
  ["M9", 266.18, 102.3], ["M9", 266.18, 106.3], ["M9", 266.18, 110.3], ["M9", 266.18, 114.3], ["M9", 266.18, 118.3],
  ["M9", 316.18, 102.3], ["M9", 316.18, 106.3], ["M9", 316.18, 110.3], ["M9", 316.18, 114.3], ["M9", 316.18, 118.3],
  ["M9", 366.18, 102.3], ["M9", 366.18, 106.3], ["M9", 366.18, 110.3], ["M9", 366.18, 114.3], ["M9", 366.18, 118.3],
  ["M9", 416.18, 102.3], ["M9", 416.18, 106.3], ["M9", 416.18, 110.3], ["M9", 416.18, 114.3], ["M9", 416.18, 118.3],
  ["M9", 16.18, 152.3], ["M9", 16.18, 156.3], ["M9", 16.18, 160.3], ["M9", 16.18, 164.3], ["M9", 16.18, 168.3],
  ["M9", 66.18, 152.3], ["M9", 66.18, 156.3], ["M9", 66.18, 160.3], ["M9", 66.18, 164.3], ["M9", 66.18, 168.3],
  ["M9", 116.18, 152.3], ["M9", 116.18, 156.3], ["M9", 116.18, 160.3], ["M9", 116.18, 164.3], ["M9", 116.18, 168.3],
  ["M9", 166.18, 152.3], ["M9", 166.18, 156.3], ["M9", 166.18, 160.3], ["M9", 166.18, 164.3], ["M9", 166.18, 168.3],
  ["M9", 216.18, 152.3], ["M9", 216.18, 156.3], ["M9", 216.18, 160.3], ["M9", 216.18, 164.3], ["M9", 216.18, 168.3],
  ["M9", 266.18, 152.3], ["M9", 266.18, 156.3], ["M9", 266.18, 160.3], ["M9", 266.18, 164.3], ["M9", 266.18, 168.3],
  ["M9", 316.18, 152.3], ["M9", 316.18, 156.3], ["M9", 316.18, 160.3], ["M9", 316.18, 164.3], ["M9", 316.18, 168.3],
  ["M9", 366.18, 152.3], ["M9", 366.18, 156.3], ["M9", 366.18, 160.3], ["M9", 366.18, 164.3], ["M9", 366.18, 168.3],
  ["M9", 416.18, 152.3], ["M9", 416.18, 156.3], ["M9", 416.18, 160.3], ["M9", 416.18, 164.3], ["M9", 416.18, 168.3],
  ["M9", 16.18, 202.3], ["M9", 16.18, 206.3], ["M9", 16.18, 210.3], ["M9", 16.18, 214.3], ["M9", 16.18, 218.3],
  ["M9", 66.18, 202.3], ["M9", 66.18, 206.3], ["M9", 66.18, 210.3], ["M9", 66.18, 214.3], ["M9", 66.18, 218.3],
  ["M9", 116.18, 202.3], ["M9", 116.18, 206.3], ["M9", 116.18, 210.3], ["M9", 116.18, 214.3], ["M9", 116.18, 218.3],
  ["M9", 166.18, 202.3], ["M9", 166.18, 206.3], ["M9", 166.18, 210.3], ["M9", 166.18, 214.3], ["M9", 166.18, 218.3],
  ["M9", 216.18, 202.3], ["M9", 216.18, 206.3], ["M9", 216.18, 210.3], ["M9", 216.18, 214.3], ["M9", 216.18, 218.3],
  ["M9", 266.18, 202.3], ["M9", 266.18, 206.3], ["M9", 266.18, 210.3], ["M9", 266.18, 214.3], ["M9", 266.18, 218.3],
  ["M9", 316.18, 202.3], ["M9", 316.18, 206.3], ["M9", 316.18, 210.3], ["M9", 316.18, 214.3], ["M9", 316.18, 218.3],
  ["M9", 366.18, 202.3], ["M9", 366.18, 206.3], ["M9", 366.18, 210.3], ["M9", 366.18, 214.3], ["M9", 366.18, 218.3],
  ["M9", 416.18, 202.3], ["M9", 416.18, 206.3], ["M9", 416.18, 210.3], ["M9", 416.18, 214.3], ["M9", 416.18, 218.3],
]
sources.VSS = [
  ["M9", 38.58, 27.3], ["M9", 38.58, 31.3], ["M9", 38.58, 35.3], ["M9", 38.58, 39.3], ["M9", 38.58, 43.3],
  ["M9", 88.58, 27.3], ["M9", 88.58, 31.3], ["M9", 88.58, 35.3], ["M9", 88.58, 39.3], ["M9", 88.58, 43.3],
  ["M9", 138.58, 27.3], ["M9", 138.58, 31.3], ["M9", 138.58, 35.3], ["M9", 138.58, 39.3], ["M9", 138.58, 43.3],
  ["M9", 188.58, 27.3], ["M9", 188.58, 31.3], ["M9", 188.58, 35.3], ["M9", 188.58, 39.3], ["M9", 188.58, 43.3],
  ["M9", 238.58, 27.3], ["M9", 238.58, 31.3], ["M9", 238.58, 35.3], ["M9", 238.58, 39.3], ["M9", 238.58, 43.3],
  ["M9", 288.58, 27.3], ["M9", 288.58, 31.3], ["M9", 288.58, 35.3], ["M9", 288.58, 39.3], ["M9", 288.58, 43.3],
  ["M9", 338.58, 27.3], ["M9", 338.58, 31.3], ["M9", 338.58, 35.3], ["M9", 338.58, 39.3], ["M9", 338.58, 43.3],
  ["M9", 388.58, 27.3], ["M9", 388.58, 31.3], ["M9", 388.58, 35.3], ["M9", 388.58, 39.3], ["M9", 388.58, 43.3],
  ["M9", 438.58, 27.3], ["M9", 438.58, 31.3], ["M9", 438.58, 35.3], ["M9", 438.58, 39.3], ["M9", 438.58, 43.3],
  ["M9", 38.58, 77.3], ["M9", 38.58, 81.3], ["M9", 38.58, 85.3], ["M9", 38.58, 89.3], ["M9", 38.58, 93.3],
  ["M9", 88.58, 77.3], ["M9", 88.58, 81.3], ["M9", 88.58, 85.3], ["M9", 88.58, 89.3], ["M9", 88.58, 93.3],
  ["M9", 138.58, 77.3], ["M9", 138.58, 81.3], ["M9", 138.58, 85.3], ["M9", 138.58, 89.3], ["M9", 138.58, 93.3],
  ["M9", 188.58, 77.3], ["M9", 188.58, 81.3], ["M9", 188.58, 85.3], ["M9", 188.58, 89.3], ["M9", 188.58, 93.3],
  ["M9", 238.58, 77.3], ["M9", 238.58, 81.3], ["M9", 238.58, 85.3], ["M9", 238.58, 89.3], ["M9", 238.58, 93.3],
  ["M9", 288.58, 77.3], ["M9", 288.58, 81.3], ["M9", 288.58, 85.3], ["M9", 288.58, 89.3], ["M9", 288.58, 93.3],
  ["M9", 338.58, 77.3], ["M9", 338.58, 81.3], ["M9", 338.58, 85.3], ["M9", 338.58, 89.3], ["M9", 338.58, 93.3],
  ["M9", 388.58, 77.3], ["M9", 388.58, 81.3], ["M9", 388.58, 85.3], ["M9", 388.58, 89.3], ["M9", 388.58, 93.3],
  ["M9", 438.58, 77.3], ["M9", 438.58, 81.3], ["M9", 438.58, 85.3], ["M9", 438.58, 89.3], ["M9", 438.58, 93.3],
  ["M9", 38.58, 127.3], ["M9", 38.58, 131.3], ["M9", 38.58, 135.3], ["M9", 38.58, 139.3], ["M9", 38.58, 143.3],
  ["M9", 88.58, 127.3], ["M9", 88.58, 131.3], ["M9", 88.58, 135.3], ["M9", 88.58, 139.3], ["M9", 88.58, 143.3],
  ["M9", 138.58, 127.3], ["M9", 138.58, 131.3], ["M9", 138.58, 135.3], ["M9", 138.58, 139.3], ["M9", 138.58, 143.3],
  ["M9", 188.58, 127.3], ["M9", 188.58, 131.3], ["M9", 188.58, 135.3], ["M9", 188.58, 139.3], ["M9", 188.58, 143.3],
  ["M9", 238.58, 127.3], ["M9", 238.58, 131.3], ["M9", 238.58, 135.3], ["M9", 238.58, 139.3], ["M9", 238.58, 143.3],
  ["M9", 288.58, 127.3], ["M9", 288.58, 131.3], ["M9", 288.58, 135.3], ["M9", 288.58, 139.3], ["M9", 288.58, 143.3],
  ["M9", 338.58, 127.3], ["M9", 338.58, 131.3], ["M9", 338.58, 135.3], ["M9", 338.58, 139.3], ["M9", 338.58, 143.3],
  ["M9", 388.58, 127.3], ["M9", 388.58, 131.3], ["M9", 388.58, 135.3], ["M9", 388.58, 139.3], ["M9", 388.58, 143.3],
  ["M9", 438.58, 127.3], ["M9", 438.58, 131.3], ["M9", 438.58, 135.3], ["M9", 438.58, 139.3], ["M9", 438.58, 143.3],
  ["M9", 38.58, 177.3], ["M9", 38.58, 181.3], ["M9", 38.58, 185.3], ["M9", 38.58, 189.3], ["M9", 38.58, 193.3],
  ["M9", 88.58, 177.3], ["M9", 88.58, 181.3], ["M9", 88.58, 185.3], ["M9", 88.58, 189.3], ["M9", 88.58, 193.3],
  ["M9", 138.58, 177.3], ["M9", 138.58, 181.3], ["M9", 138.58, 185.3], ["M9", 138.58, 189.3], ["M9", 138.58, 193.3],
  ["M9", 188.58, 177.3], ["M9", 188.58, 181.3], ["M9", 188.58, 185.3], ["M9", 188.58, 189.3], ["M9", 188.58, 193.3],
  ["M9", 238.58, 177.3], ["M9", 238.58, 181.3], ["M9", 238.58, 185.3], ["M9", 238.58, 189.3], ["M9", 238.58, 193.3],
  ["M9", 288.58, 177.3], ["M9", 288.58, 181.3], ["M9", 288.58, 185.3], ["M9", 288.58, 189.3], ["M9", 288.58, 193.3],
  ["M9", 338.58, 177.3], ["M9", 338.58, 181.3], ["M9", 338.58, 185.3], ["M9", 338.58, 189.3], ["M9", 338.58, 193.3],
  ["M9", 388.58, 177.3], ["M9", 388.58, 181.3], ["M9", 388.58, 185.3], ["M9", 388.58, 189.3], ["M9", 388.58, 193.3],
  ["M9", 438.58, 177.3], ["M9", 438.58, 181.3], ["M9", 438.58, 185.3], ["M9", 438.58, 189.3], ["M9", 438.58, 193.3],
]

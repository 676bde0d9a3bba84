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
  ["M9", 15.98, 5.78], ["M9", 15.98, 6.3], ["M9", 15.98, 10.3], ["M9", 15.98, 14.3], ["M9", 15.98, 18.3],
  ["M9", 65.98, 5.78], ["M9", 65.98, 6.3], ["M9", 65.98, 10.3], ["M9", 65.98, 14.3], ["M9", 65.98, 18.3],
  ["M9", 115.98, 5.78], ["M9", 115.98, 6.3], ["M9", 115.98, 10.3], ["M9", 115.98, 14.3], ["M9", 115.98, 18.3],
  ["M9", 165.98, 5.78], ["M9", 165.98, 6.3], ["M9", 165.98, 10.3], ["M9", 165.98, 14.3], ["M9", 165.98, 18.3],
  ["M9", 215.98, 5.78], ["M9", 215.98, 6.3], ["M9", 215.98, 10.3], ["M9", 215.98, 14.3], ["M9", 215.98, 18.3],
  ["M9", 265.98, 5.78], ["M9", 265.98, 6.3], ["M9", 265.98, 10.3], ["M9", 265.98, 14.3], ["M9", 265.98, 18.3],
  ["M9", 315.98, 5.78], ["M9", 315.98, 6.3], ["M9", 315.98, 10.3], ["M9", 315.98, 14.3], ["M9", 315.98, 18.3],
  ["M9", 365.98, 5.78], ["M9", 365.98, 6.3], ["M9", 365.98, 10.3], ["M9", 365.98, 14.3], ["M9", 365.98, 18.3],
  ["M9", 415.98, 5.78], ["M9", 415.98, 6.3], ["M9", 415.98, 10.3], ["M9", 415.98, 14.3], ["M9", 415.98, 18.3],
  ["M9", 15.98, 52.3], ["M9", 15.98, 56.3], ["M9", 15.98, 60.3], ["M9", 15.98, 64.3], ["M9", 15.98, 68.3],
  ["M9", 65.98, 52.3], ["M9", 65.98, 56.3], ["M9", 65.98, 60.3], ["M9", 65.98, 64.3], ["M9", 65.98, 68.3],
  ["M9", 115.98, 52.3], ["M9", 115.98, 56.3], ["M9", 115.98, 60.3], ["M9", 115.98, 64.3], ["M9", 115.98, 68.3],
  ["M9", 165.98, 52.3], ["M9", 165.98, 56.3], ["M9", 165.98, 60.3], ["M9", 165.98, 64.3], ["M9", 165.98, 68.3],
  ["M9", 215.98, 52.3], ["M9", 215.98, 56.3], ["M9", 215.98, 60.3], ["M9", 215.98, 64.3], ["M9", 215.98, 68.3],
  ["M9", 265.98, 52.3], ["M9", 265.98, 56.3], ["M9", 265.98, 60.3], ["M9", 265.98, 64.3], ["M9", 265.98, 68.3],
  ["M9", 315.98, 52.3], ["M9", 315.98, 56.3], ["M9", 315.98, 60.3], ["M9", 315.98, 64.3], ["M9", 315.98, 68.3],
  ["M9", 365.98, 52.3], ["M9", 365.98, 56.3], ["M9", 365.98, 60.3], ["M9", 365.98, 64.3], ["M9", 365.98, 68.3],
  ["M9", 415.98, 52.3], ["M9", 415.98, 56.3], ["M9", 415.98, 60.3], ["M9", 415.98, 64.3], ["M9", 415.98, 68.3],
  ["M9", 15.98, 102.3], ["M9", 15.98, 106.3], ["M9", 15.98, 110.3], ["M9", 15.98, 114.3], ["M9", 15.98, 118.3],
  ["M9", 65.98, 102.3], ["M9", 65.98, 106.3], ["M9", 65.98, 110.3], ["M9", 65.98, 114.3], ["M9", 65.98, 118.3],
  ["M9", 115.98, 102.3], ["M9", 115.98, 106.3], ["M9", 115.98, 110.3], ["M9", 115.98, 114.3], ["M9", 115.98, 118.3],
  ["M9", 165.98, 102.3], ["M9", 165.98, 106.3], ["M9", 165.98, 110.3], ["M9", 165.98, 114.3], ["M9", 165.98, 118.3],
  ["M9", 215.98, 102.3], ["M9", 215.98, 106.3], ["M9", 215.98, 110.3], ["M9", 215.98, 114.3], ["M9", 215.98, 118.3],
  ["M9", 265.98, 102.3], ["M9", 265.98, 106.3], ["M9", 265.98, 110.3], ["M9", 265.98, 114.3], ["M9", 265.98, 118.3],
  ["M9", 315.98, 102.3], ["M9", 315.98, 106.3], ["M9", 315.98, 110.3], ["M9", 315.98, 114.3], ["M9", 315.98, 118.3],
  ["M9", 365.98, 102.3], ["M9", 365.98, 106.3], ["M9", 365.98, 110.3], ["M9", 365.98, 114.3], ["M9", 365.98, 118.3],
  ["M9", 415.98, 102.3], ["M9", 415.98, 106.3], ["M9", 415.98, 110.3], ["M9", 415.98, 114.3], ["M9", 415.98, 118.3],
  ["M9", 15.98, 152.3], ["M9", 15.98, 156.3], ["M9", 15.98, 160.3], ["M9", 15.98, 164.3], ["M9", 15.98, 168.3],
  ["M9", 65.98, 152.3], ["M9", 65.98, 156.3], ["M9", 65.98, 160.3], ["M9", 65.98, 164.3], ["M9", 65.98, 168.3],
  ["M9", 115.98, 152.3], ["M9", 115.98, 156.3], ["M9", 115.98, 160.3], ["M9", 115.98, 164.3], ["M9", 115.98, 168.3],
  ["M9", 165.98, 152.3], ["M9", 165.98, 156.3], ["M9", 165.98, 160.3], ["M9", 165.98, 164.3], ["M9", 165.98, 168.3],
  ["M9", 215.98, 152.3], ["M9", 215.98, 156.3], ["M9", 215.98, 160.3], ["M9", 215.98, 164.3], ["M9", 215.98, 168.3],
  ["M9", 265.98, 152.3], ["M9", 265.98, 156.3], ["M9", 265.98, 160.3], ["M9", 265.98, 164.3], ["M9", 265.98, 168.3],
  ["M9", 315.98, 152.3], ["M9", 315.98, 156.3], ["M9", 315.98, 160.3], ["M9", 315.98, 164.3], ["M9", 315.98, 168.3],
  ["M9", 365.98, 152.3], ["M9", 365.98, 156.3], ["M9", 365.98, 160.3], ["M9", 365.98, 164.3], ["M9", 365.98, 168.3],
  ["M9", 415.98, 152.3], ["M9", 415.98, 156.3], ["M9", 415.98, 160.3], ["M9", 415.98, 164.3], ["M9", 415.98, 168.3],
  ["M9", 15.98, 202.3], ["M9", 15.98, 206.3], ["M9", 15.98, 210.3], ["M9", 15.98, 214.3], ["M9", 15.98, 218.3],
  ["M9", 65.98, 202.3], ["M9", 65.98, 206.3], ["M9", 65.98, 210.3], ["M9", 65.98, 214.3], ["M9", 65.98, 218.3],
  ["M9", 115.98, 202.3], ["M9", 115.98, 206.3], ["M9", 115.98, 210.3], ["M9", 115.98, 214.3], ["M9", 115.98, 218.3],
  ["M9", 165.98, 202.3], ["M9", 165.98, 206.3], ["M9", 165.98, 210.3], ["M9", 165.98, 214.3], ["M9", 165.98, 218.3],
  ["M9", 215.98, 202.3], ["M9", 215.98, 206.3], ["M9", 215.98, 210.3], ["M9", 215.98, 214.3], ["M9", 215.98, 218.3],
  ["M9", 265.98, 202.3], ["M9", 265.98, 206.3], ["M9", 265.98, 210.3], ["M9", 265.98, 214.3], ["M9", 265.98, 218.3],
  ["M9", 315.98, 202.3], ["M9", 315.98, 206.3], ["M9", 315.98, 210.3], ["M9", 315.98, 214.3], ["M9", 315.98, 218.3],
  ["M9", 365.98, 202.3], ["M9", 365.98, 206.3], ["M9", 365.98, 210.3], ["M9", 365.98, 214.3], ["M9", 365.98, 218.3],
  ["M9", 415.98, 202.3], ["M9", 415.98, 206.3], ["M9", 415.98, 210.3], ["M9", 415.98, 214.3], ["M9", 415.98, 218.3],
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

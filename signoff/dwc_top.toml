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

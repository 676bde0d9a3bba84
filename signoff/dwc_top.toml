include = "signoff/dwc_top.limits.toml"
design = "designs/dwc_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/dwc_sram_model.sv"]

# Hardened slice, placed four times; its views come from the slice's layout
[[macro]]
name = "dwc_slice"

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

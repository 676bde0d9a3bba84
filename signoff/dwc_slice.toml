include = "signoff/dwc_slice.limits.toml"
design = "designs/dwc_slice.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/dwc_sram_model.sv"]

# Macros of the top, for the top bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv", "rtl/models/dwc_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv", "rtl/models/dwc_sram_model.sv"]

include = "signoff/dwc_slice.limits.toml"
design = "designs/dwc_slice.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/dwc_sram_model.sv"]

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

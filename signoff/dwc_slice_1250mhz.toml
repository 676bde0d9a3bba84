# Convolution slice, 1250 MHz grade (core period 800 ps). The settings that both
# grades share are in dwc_slice.common.toml; this file adds the grade's limits,
# its design description and the grade that each timing mode reads.
include = ["signoff/dwc_slice_1250mhz.limits.toml", "signoff/dwc_slice.common.toml"]
design = "designs/dwc_slice_1250mhz.json"

# Timing modes of the layout
[[mode]]
name = "func"
sdc = ["constraints/dwc_slice.func.sdc"]
vars = { DWC_GRADE = "1250mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/dwc_slice.shift.sdc"]
vars = { DWC_GRADE = "1250mhz" }

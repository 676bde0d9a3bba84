# Convolution slice, 1125 MHz grade (core period 888 ps). The settings that both
# grades share are in dwc_slice.common.toml; this file adds the grade's limits,
# its design description and the grade that each timing mode reads.
include = ["signoff/dwc_slice.limits.toml", "signoff/dwc_slice.common.toml"]
design = "designs/dwc_slice.json"

# Timing modes of the layout
[[mode]]
name = "func"
sdc = ["constraints/dwc_slice.func.sdc"]
vars = { DWC_GRADE = "1125mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/dwc_slice.shift.sdc"]
vars = { DWC_GRADE = "1125mhz" }

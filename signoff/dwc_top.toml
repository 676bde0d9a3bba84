# Engine top, 1125 MHz grade (core period 888 ps). The settings that both grades
# share are in dwc_top.common.toml; this file adds the grade's limits, its design
# description, the grade that each timing mode reads and the slice's views and
# sign-off run of the same grade.
include = ["signoff/dwc_top.limits.toml", "signoff/dwc_top.common.toml"]
design = "designs/dwc_top.json"

# Timing modes of the layout
[[mode]]
name = "func"
sdc = ["constraints/dwc_top.func.sdc"]
vars = { DWC_GRADE = "1125mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/dwc_top.shift.sdc"]
vars = { DWC_GRADE = "1125mhz" }

# Hardened slice, placed four times; its abstract and layout come from the
# slice's layout, its timing models are written with this grade's constraints,
# and the slice's whole run of this grade lies beside the top's
[[macro]]
name = "dwc_slice"
lef = "$build/dwc_slice/dwc_slice.lef"
gds = "$build/dwc_slice/dwc_slice.gds"
lib = { slow = "$build/dwc_slice/dwc_slice_ss.lib", typical = "$build/dwc_slice/dwc_slice_tt.lib", fast = "$build/dwc_slice/dwc_slice_ff.lib" }
report = "$build/signoff/dwc_slice/report.json"

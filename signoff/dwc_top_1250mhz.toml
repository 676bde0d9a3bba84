# Engine top, 1250 MHz grade (core period 800 ps). The settings that both grades
# share are in dwc_top.common.toml; this file adds the grade's limits, its design
# description, the grade that each timing mode reads and the slice's views and
# sign-off run of the same grade.
include = ["signoff/dwc_top_1250mhz.limits.toml", "signoff/dwc_top.common.toml"]
design = "designs/dwc_top_1250mhz.json"

# Timing modes of the layout
[[mode]]
name = "func"
sdc = ["constraints/dwc_top.func.sdc"]
vars = { DWC_GRADE = "1250mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/dwc_top.shift.sdc"]
vars = { DWC_GRADE = "1250mhz" }

# Hardened slice, placed four times; its abstract and layout come from the
# slice's layout, its timing models are written with this grade's constraints,
# and the slice's whole run of this grade lies beside the top's
[[macro]]
name = "dwc_slice"
lef = "$build/dwc_slice/dwc_slice.lef"
gds = "$build/dwc_slice/dwc_slice.gds"
lib = { slow = "$build/dwc_slice/dwc_slice_1250mhz_ss.lib", typical = "$build/dwc_slice/dwc_slice_1250mhz_tt.lib", fast = "$build/dwc_slice/dwc_slice_1250mhz_ff.lib" }
report = "$build/signoff/dwc_slice_1250mhz/report.json"

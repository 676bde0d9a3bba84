# The slice's sign-off settings that both grades share. Each grade's
# configuration (dwc_slice and dwc_slice_1250mhz) includes this file beside its
# limits and sets its own timing modes, which name the grade.

# The layout flow's build folder, set by make
[vars]
build = "build"

# Layout from the flow: the synthesized netlist before scan, the final DEF
# with fill, and the GDS streamed from it
[files]
synth = "$build/dwc_slice/1_synth.v"
def = "$build/dwc_slice/9_final.def"
gds = "$build/dwc_slice/dwc_slice.gds"

# The slice's own bench drives commands that the top never gives: descriptor
# writes during an emit, idle writes and entries left dead. It answers the
# mutants of the weight store that the top's bench cannot see.
[[extra_bench]]
top = "dwc_slice_tb"
files = ["tb/dwc_slice_tb.sv"]

# The workload's rate must stay at release 1.2's.
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 31869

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

# Scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# Port budgets, one set in ps for all four places in the top and both grades,
# derived at 800 ps: the outside share covers the clock skew between the levels,
# the top register's clock to output and the longest top route from the spine to
# a slice pin, with the margin split about evenly (the plan's grade section)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The slice has no reset synchronizer for test mode to bypass: its test_mode
# port keeps the slice's test controls equal to the top's, and is not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer, so test_mode has nothing to bypass; the port stays so that the slice's test controls match the top's"

# GRADE
# One layout serves two speed grades, named by the variable DWC_GRADE: 1125mhz
# (core period 888 ps) and 1250mhz (800 ps). The period sets the core clock; the
# port budgets below and every other figure are the same in both grades.
# Sign-off sets it for each mode; the flow's scripts take it from the environment.
# Unset, or set apart in the two, it stops the reading.
set grades {}
if {[info exists ::DWC_GRADE]} { lappend grades $::DWC_GRADE }
if {[info exists ::env(DWC_GRADE)]} { lappend grades $::env(DWC_GRADE) }
if {[llength [lsort -unique $grades]] != 1} {
  error "constraints: DWC_GRADE must be set once, to 1125mhz or 1250mhz, not '$grades'"
}
switch -- [lindex $grades 0] {
  1125mhz { set core_period 888 }
  1250mhz { set core_period 800 }
  default { error "constraints: DWC_GRADE is '[lindex $grades 0]', not 1125mhz or 1250mhz" }
}

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line-buffer SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# The kit's scan flop also checks SI on an arc without a condition, which the case
# analysis above leaves on, although SI has no effect while scan_en is 0 (proved by
# equivalence with the RTL, scan_en held at 0). The layout flow's scripts, which set
# block_sdc, keep the checks for the hold repair of the shift paths and for the models.
if {![info exists ::block_sdc]} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFHx*]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# One set in ps for all four places in the top and both grades, derived at 800 ps:
# of the 775 ps that the period leaves after the setup uncertainty, 460 ps are the
# top's (clock skew between the levels, the top register's clock to output and the
# route from the spine to the slice pin) and 315 ps the slice's. The plan's grade
# section gives the derivation.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set slice_inputs [get_ports {fill_* cmd_* rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 460 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [get_ports {pix_* scan_out[*]}]
set_output_delay {*}$outside -max 460 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

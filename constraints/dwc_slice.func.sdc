# CORE CLOCK
create_clock -name clk -period 888 [get_ports clk]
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set slice_inputs [get_ports {fill_* cmd_* rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [get_ports {pix_* scan_out[*]}]
set_output_delay {*}$outside -max 500 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

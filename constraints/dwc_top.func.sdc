# GRADE
# One layout serves two speed grades, named by the variable DWC_GRADE: 1125mhz
# (core period 888 ps) and 1250mhz (800 ps). The period sets the core clock, the
# bound on crossings and resets and the test ports' 40%; every other figure is the
# same in both grades, the outside port delays in ps included.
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

# RING CLOCK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor and staging SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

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

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set activation_inputs [get_ports {act_tdata[*] act_tkeep[*] act_tuser[*] act_tlast act_tvalid}]
set_input_delay {*}$core -max 400 $activation_inputs
set_input_delay {*}$core -min 0 $activation_inputs
set_output_delay {*}$core -max 400 [get_ports act_tready]
set_output_delay {*}$core -min 0 [get_ports act_tready]

set result_outputs [get_ports {res_tdata[*] res_tkeep[*] res_tuser[*] res_tlast res_tvalid}]
set_output_delay {*}$core -max 445 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 445 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]

set fabric_inputs [get_ports {fab_s_data[*] fab_s_valid fab_n_credit}]
set_input_delay {*}$core -max 440 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set fabric_outputs [get_ports {fab_n_data[*] fab_n_valid fab_s_credit}]
set_output_delay {*}$core -max 440 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# Chains 0 to 57 shift on the core clock, chain 58 on the ring clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 58} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Test ports keep 40% of the core period each way, rounded up to the ps.
set test_delay [expr {int(ceil(0.4 * $core_period))}]
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max $test_delay $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# RING PORTS
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[58]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[58]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# The ring handshake toggles and the data they hold stable cross through synchronizers, so
# their delay is bounded to one core period and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side to the core side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Crossing paths are synchronized, so they carry no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossing paths are synchronized, so they carry no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous to both clocks and enter two-flop synchronizers in
# each domain that uses them. Their delay counts from the pin and is bounded to
# one core period, in place of a budget against a clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Resets are synchronized before use, so they carry no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

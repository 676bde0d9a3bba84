set ::platform_dir $::env(PLATFORM_DIR)
source flow/lib/kit.tcl

read_lef $::kit(tech_lef)
foreach lef $::kit(cell_lefs) {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef [kit_macro_lef $macro]
}
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::kit(slow_libs) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# Clock nets are estimated on the layer that the clock tree stage assumed,
# because the platform's clock wire is nearly three times as resistive.
source $::platform_dir/setRC.tcl
source flow/$::env(ESTIMATE_BLOCK)/clock.tcl
set_wire_rc -clock -layer $::clock(wire_layer)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

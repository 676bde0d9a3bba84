source flow/lib/common.tcl
set ::block [flow_env BLOCK]
set ::build_dir [file dirname [flow_env DEF]]
set ::platform_dir [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
# The block's settings name the grade's views; a picture needs only the LEFs.
set ::grade [flow_env DWC_GRADE 1250mhz]
source flow/lib/kit.tcl
source flow/$::block/setup.tcl

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::block_macro_lefs] {
  read_lef $lef
}
read_def [flow_env DEF]

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" [expr {$layer in {M1 M4 M5 M6 M7}}]]
}
lappend options -display_option [list Nets/Power [flow_env SHOW_POWER 0]]
lappend options -display_option [list Nets/Ground [flow_env SHOW_POWER 0]]
# The image spans the die exactly, so that marks can be drawn on it by place.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [flow_env RESOLUTION 0.1] {*}$options [flow_env PNG]

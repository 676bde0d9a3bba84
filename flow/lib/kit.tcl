# ASAP7 views, LVT base with SLVT beside it.
set ::kit_lib_dir $::platform_dir/lib/NLDM
set ::kit_lef_dir $::platform_dir/lef

set ::kit(tech_lef) $::kit_lef_dir/asap7_tech_1x_201209.lef
set ::kit(cell_lefs) [list \
  $::kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $::kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

proc kit_libs {corner} {
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend libs $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $libs
}
set ::kit(slow_libs) [kit_libs SS]
set ::kit(fast_libs) [kit_libs FF]

set ::kit(site) asap7sc7p5t
set ::kit(row_height) 0.270
set ::kit(site_width) 0.054
set ::kit(tap_cell) TAPCELL_ASAP7_75t_L
set ::kit(tie_high) {TIEHIx1_ASAP7_75t_L H}
set ::kit(tie_low) {TIELOx1_ASAP7_75t_L L}

# Quarter-size cells crowd the pins, DFFHQx4 has no scan twin, and scan
# flops and clock gates come only from the scan swap and the RTL.
set ::kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* DHL* DLL*}

proc kit_macro_lef {name} { return $::kit_lef_dir/$name.lef }
proc kit_macro_lib {name} { return $::kit_lib_dir/$name.lib }

set ::kit(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

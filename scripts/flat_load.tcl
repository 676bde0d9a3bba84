# INPUTS
# The judging script writes the flat() array: netlists, SPEF per level and
# corner, SDC, corners and whether the top's clock tree is built.
source $::env(FLAT_INPUTS)
set ::platform_dir $flat(platform)
source flow/lib/kit.tcl
if {[info commands set_thread_count] ne ""} {
  set_thread_count $flat(threads)
}

# LIBRARIES
define_corners {*}$flat(corners)
foreach corner $flat(corners) {
  foreach lib [kit_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach macro $flat(macros) {
    read_liberty -corner $corner [kit_macro_lib $macro]
  }
}

# NETLISTS
# The slice's Liberty model is not read, so the slice instances link to the
# slice netlist and its own registers are timed through the top's tree.
read_verilog $flat(top_netlist)
read_verilog $flat(slice_netlist)
link_design dwc_top

# PARASITICS
# The SPEF is read ahead of the constraints, so that the mean clock arrival
# that the port delays count from sees the wires, and again after them,
# because a load set later is timed wrongly until the SPEF is read again.
proc flat_read_parasitics {} {
  global flat
  foreach corner $flat(corners) {
    if {$flat(spef,dwc_top,$corner) ne ""} {
      read_spef -corner $corner $flat(spef,dwc_top,$corner)
    }
    foreach instance $flat(slices) {
      read_spef -corner $corner -path $instance $flat(spef,dwc_slice,$corner)
    }
  }
}
flat_read_parasitics

# CONSTRAINTS
set ::clock_tree_built $flat(tree_built)
read_sdc $flat(sdc)

# The top's constraints double the derate on its own SRAMs only. The
# line-buffer SRAMs inside the slices have the same typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_propagated_clock [all_clocks]
flat_read_parasitics

# Prints how many drivers with loads have no parasitics. Drivers whose nets
# have no load are left out of the SPEF and do not count.
proc flat_report_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    incr loaded
    if {$loaded <= 10} {
      puts "PARASITICS missing [get_full_name $pin]"
    }
  }
  puts "PARASITICS unannotated drivers with loads $loaded"
}

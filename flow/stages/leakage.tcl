source flow/lib/common.tcl
set platform_dir [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set odb [flow_env LEAKAGE_ODB]
set netlist [flow_env LEAKAGE_NETLIST]
set out [flow_env LEAKAGE_OUT]
set_thread_count [flow_env FLOW_THREADS 4]

# SLOW CORNER LIBRARIES
# Every threshold flavour that the kit ships at SS is read, so that a cell
# of any flavour finds its view. The kit's SS files are 0.63 V and 100 C.
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT RVT} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "leakage: expected one SS library of $group $flavour, found [llength $found]"
    }
    lappend libs [lindex $found 0]
  }
}
foreach lib [flow_env LEAKAGE_MACRO_LIBS] {
  if {![file isfile $lib]} {
    error "leakage: macro library $lib is missing"
  }
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
# The final database of the place-and-route tool can carry a newer schema
# than this OpenROAD reads, so the final netlist stands in for it. Leakage
# needs no placement or wiring.
if {$odb ne ""} {
  if {![file isfile $odb]} {
    error "leakage: database $odb is missing"
  }
  read_db $odb
} elseif {$netlist ne "" && [file isfile $netlist]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] {
    read_lef $lef
  }
  foreach lef [flow_env LEAKAGE_MACRO_LEFS] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design [flow_env LEAKAGE_TOP]
} else {
  error "leakage: give LEAKAGE_ODB or an existing LEAKAGE_NETLIST"
}

# NO SWITCHING
# Without constraints there is no clock, and every pin is held at zero
# toggles with an even duty, so the state-dependent leakage tables average
# over both input states.
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5

# PER INSTANCE
set table [open $out w]
puts $table "instance\tcell\tleakage_w"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $table "$name\t$cell\tnone"
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table "$name\t$cell\t[lindex $power 2]"
  incr count
}
close $table
puts "leakage: $count instances with a library view written to $out"

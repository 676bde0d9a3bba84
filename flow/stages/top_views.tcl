source flow/lib/common.tcl
source flow/lib/corners.tcl
flow_start
set view [flow_env VIEW]
set ::clock_tree_built 1
# Constraints and models carry the grade's name: dwc_top for 1.125 GHz and
# dwc_top_1250mhz for 1.25 GHz. The abstract serves both.
set name [flow_grade_name $::block $::grade]

# ABSTRACT
# The top's grid has no pins, so its M8 and M9 straps are made the supply pins
# here. They then leave this session's database, because the abstract closes
# every layer that still holds metal, and the chip must reach M8 and M9.
if {$view eq "lef"} {
  flow_read_kit
  read_db $::build_dir/9_final.odb
  set layout [ord::get_db_block]
  set pin_layers {M8 M9}
  foreach name {VDD VSS} {
    set net [$layout findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set strap_pins 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getTopLayer] getName] in $pin_layers} {
            odb::dbSBox_destroy $sbox
          }
          continue
        }
        set layer [$sbox getTechLayer]
        if {[$layer getName] ni $pin_layers} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        $bpin setPlacementStatus FIRM
        odb::dbSBox_destroy $sbox
        incr strap_pins
      }
    }
    if {$strap_pins == 0} {
      error "abstract: $name has no straps on $pin_layers"
    }
    puts "abstract: $name $strap_pins pins on $pin_layers"
  }
  write_abstract_lef -bloat_occupied_layers $::build_dir/$::block.lef
  exit
}

# PARASITICS
# Every session below reads the SPEF that the hand-off ships, which is
# extracted as sign-off extracts, before the constraints, so that the port
# delays count from a register at the mean clock arrival on these parasitics.
set spef $::build_dir/$::block.spef
if {![file isfile $spef] || [file size $spef] == 0} {
  error "views: $spef is missing or empty"
}

# CONSTRAINTS OF EACH MODE
# Written from the routed database with both corners of the final stage, so
# that the port delays name one reference pin for both and need no helper
# script at the chip.
if {$view in {func shift}} {
  corners_read_kit {ss ff}
  read_db $::build_dir/9_final.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/$::block.$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $::build_dir/$name.$view.sdc
  exit
}

# TIMING MODEL
# One corner a session, and the mode's constraints without their driving
# cells, as for the slice's models. A functional model is named by its corner
# alone (ss), a shift model by mode and corner (shift_ss).
if {![regexp {^(?:(shift)_)?(ss|tt|ff)$} $view -> mode corner]} {
  error "views: VIEW must be lef, func, shift, a corner or shift_CORNER, not '$view'"
}
if {$mode eq ""} {
  set mode func
}
corners_read_kit [list $corner]
read_db $::build_dir/9_final.odb
read_spef $spef
set channel [open constraints/$::block.$mode.sdc]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $::build_dir/top_views_${name}_$view.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set model $::build_dir/${name}_$view.lib
write_timing_model -library_name ${name}_$view $model.raw

# The kit's SRAMs have a typical view only, which the model carries into
# every corner, so the library's comment says so.
set channel [open $model.raw]
set text [read $channel]
close $channel
set note "Arcs through the kit's SRAMs (fakeram_256x128, fakeram7_64x256 and the slices' fakeram_256x64) rest on their single typical view at every corner and are estimates."
if {![regsub {\n  comment : "";\n} $text "\n  comment : \"$note\" ;\n" text]} {
  error "timing model: no empty library comment in $model.raw to hold the SRAM note"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
file delete $model.raw

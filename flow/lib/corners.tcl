# Sessions with the slow and fast corners loaded together, for the stages from
# the clock tree on, and with one corner alone for the block's timing views.

proc corners_read_kit {corners} {
  define_corners {*}$corners
  read_lef $::kit(tech_lef)
  foreach lef [concat $::kit(cell_lefs) $::block_macro_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [kit_libs [corners_kit_name $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach lib [corners_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc corners_kit_name {corner} {
  return [string toupper $corner]
}

# The kit's SRAMs have one typical view, which serves every corner under the
# doubled derate of the constraints. A hardened block has a view for each.
proc corners_macro_libs {corner} {
  set libs {}
  foreach lib $::block_macro_libs {
    if {[info exists ::block_macro_corner_libs($lib,$corner)]} {
      lappend libs $::block_macro_corner_libs($lib,$corner)
    } else {
      lappend libs $lib
    }
  }
  return $libs
}

proc corners_load {stage {corners {ss ff}}} {
  corners_read_kit $corners
  read_db $::build_dir/$stage.odb
  flow_read_constraints
}

# Reports setup and hold at both corners with the worst paths of each, and
# prints one line a corner for the make log.
proc corners_report_timing {stage} {
  set report $::build_dir/reports/$stage.timing.rpt
  set channel [open $report w]
  close $channel
  foreach corner {ss ff} {
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
      report_checks -corner $corner -path_delay $side -group_path_count 100 -format end -digits 1 >> $report
    }
  }
  report_design_area >> $report
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {$side eq "max" ? "setup" : "hold"}] \
        [format "WNS %.1f TNS %.1f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    puts "TIMING $stage [$scene name] [join $figures { }] ps"
  }
}

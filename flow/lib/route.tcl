# Routing procs: global route with its overflow, router violations and
# extracted parasitics.

# Global routing stops with an error while overflow remains, so a stage that
# goes on has none.
proc route_global {stage} {
  global_route -congestion_report_file $::build_dir/reports/$stage.congestion.rpt
  route_report_overflow $stage
}

proc route_report_overflow {stage} {
  set overflow 0
  set report $::build_dir/reports/$stage.congestion.rpt
  if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "ROUTE $stage overflow $overflow"
}

proc route_report_violations {stage} {
  set report $::build_dir/reports/$stage.drc.rpt
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "ROUTE $stage violations $count"
  return $count
}

# Extracted parasitics for every corner, kept as SPEF beside the database.
proc route_extract {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
}

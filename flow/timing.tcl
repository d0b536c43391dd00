# functional constraints as the stages after scan read them
proc read_stage_constraints {} {
  read_sdc $::env(FLOW_SDC)
  bound_scan_crossings
}

# lockup latches hand scan data between domains, which only shift mode uses: with scan_en low nothing
# samples them. Between a lane clock and core_clk they cross, and ctrl_clk's latch opens on the falling
# edge that meets core_clk's rising one. The functional constraints do not name them yet, so they are
# bounded here like the link's crossings.
proc bound_scan_crossings {} {
  set pins [get_pins -quiet {scan_lockup_*/Q}]
  if {[llength $pins]} {
    set_max_delay 470 -ignore_clock_latency -through $pins
    set_false_path -hold -through $pins
  }
}

# ASAP7 has one set of extraction rules, so one SPEF serves both corners; it is read for each of
# them, since a single read leaves the fast corner's hold a few ps off
proc extracted_parasitics {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# setup at the slow corner, hold at the fast one, and the electrical limits
proc report_stage_timing {directory} {
  set figures [format "setup WNS %.1f ps, TNS %.1f ps (slow)\nhold WNS %.1f ps, TNS %.1f ps (fast)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  set file [open $directory/slack.txt w]
  puts $file $figures
  close $file
  report_design_area >> $directory/slack.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $directory/slack.txt
  report_checks -path_delay max -group_path_count 20 -format end > $directory/endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end >> $directory/endpoints.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $directory/paths.txt
  puts [exec cat $directory/slack.txt]
}

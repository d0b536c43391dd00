# functional constraints as the stages after scan read them
proc read_stage_constraints {} {
  read_sdc $::env(FLOW_SDC)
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

# report_design_area writes to the log, which a redirection does not reach
proc append_design_area {file_name} {
  sta::redirect_string_begin
  report_design_area
  set area [sta::redirect_string_end]
  set file [open $file_name a]
  puts -nonewline $file $area
  close $file
}

# setup at the slow corner, hold at the fast one, and the electrical limits
proc report_stage_timing {directory} {
  set figures [format "setup WNS %.1f ps, TNS %.1f ps (slow)\nhold WNS %.1f ps, TNS %.1f ps (fast)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  set file [open $directory/slack.txt w]
  puts $file $figures
  close $file
  append_design_area $directory/slack.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $directory/slack.txt
  report_checks -path_delay max -group_path_count 20 -format end > $directory/endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end >> $directory/endpoints.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $directory/paths.txt
  puts [exec cat $directory/slack.txt]
}

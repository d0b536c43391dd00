# the reference registers that at_mean_arrival picked at the last reading, with their clock arrivals
# at each loaded corner, midway between early and late
proc budget_references {} {
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    lassign [split $key ,] clock
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set line [format "budget reference %-10s %s" $clock [sta::get_full_name $pin]]
    foreach corner $::kit_corners {
      if {[dict exists $arrivals $clock $corner]} {
        append line [format ", %.1f ps (%s)" [expr {[dict get $arrivals $clock $corner] * 1e12}] $corner]
      }
    }
    lappend lines $line
  }
  return [join $lines \n]
}

# the constraints as the stages after scan read them, the functional ones unless named. Once the tree is
# built, each port budget counts from the register that at_mean_arrival picks on the parasitics present at
# the reading, so a stage reads them again once its clock nets' parasitics change, as sign-off picks its
# register on its own extraction.
proc read_stage_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  array unset ::clock_arrival::chosen
  read_sdc $sdc
}

# ASAP7 has one set of extraction rules, so one SPEF serves every loaded corner; it is read for each of
# them, since a single read leaves the fast corner's hold a few ps off
proc extracted_parasitics {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::kit_corners {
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

# the port groups of the specification's interfaces, for the stage figures beside sign-off's
set port_groups {
  axil_inputs {inputs {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}}
  axil_outputs {outputs {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}}
  stream {both {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tready}}
  slot_strobe {outputs slot_strobe}
  sysref {inputs sysref}
  sync_n {outputs sync_n}
  lanes {inputs lane_data_*}
}

# the worst slack of the paths from or to a port group at one corner, in ps, or "none" where no timed path
# starts or ends there
proc port_group_slack {group delay corner} {
  global port_groups
  lassign [dict get $port_groups $group] direction patterns
  set ports [get_ports $patterns]
  set worst ""
  foreach side [expr {$direction eq "both" ? {from to} : ($direction eq "inputs" ? {from} : {to})}] {
    foreach end [find_timing_paths -$side $ports -path_delay $delay -corner $corner -group_path_count 1 \
        -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# one line a port group: setup at the slow corner and hold at the fast one, of those loaded
proc port_group_figures {} {
  global port_groups
  set lines {}
  foreach group [dict keys $port_groups] {
    set line [format "port group %-12s" $group]
    if {"slow" in $::kit_corners} {
      append line [format "  setup %8s ps (slow)" [port_group_slack $group max slow]]
    }
    if {"fast" in $::kit_corners} {
      append line [format "  hold %8s ps (fast)" [port_group_slack $group min fast]]
    }
    lappend lines $line
  }
  return [join $lines \n]
}

# setup at the slow corner, hold at the fast one (of those loaded), the port groups, the budgets'
# reference registers, and the electrical limits
proc report_stage_timing {directory} {
  set lines {}
  if {"slow" in $::kit_corners} {
    lappend lines [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [sta::worst_slack -max -corner slow] \
      [sta::total_negative_slack -max -corner slow]]
  }
  if {"fast" in $::kit_corners} {
    lappend lines [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [sta::worst_slack -min -corner fast] \
      [sta::total_negative_slack -min -corner fast]]
  }
  set file [open $directory/slack.txt w]
  puts $file [join $lines \n]
  close $file
  append_design_area $directory/slack.txt
  set file [open $directory/slack.txt a]
  puts $file [port_group_figures]
  puts $file [budget_references]
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $directory/slack.txt
  report_checks -path_delay max -group_path_count 20 -format end > $directory/endpoints.txt
  if {"fast" in $::kit_corners} {
    report_checks -path_delay min -group_path_count 20 -format end >> $directory/endpoints.txt
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $directory/paths.txt
  puts [exec cat $directory/slack.txt]
}

# Hold repair in scan_shift can't see func setup: in run 036 the ECO's shift round put a 112.7 ps hold
# cell on s_axil_arvalid for s_axil_arready in shift, which took func setup into s_axil_rdata from
# +106.5 to -10.8 ps at SS. A func session therefore lists the nets whose driver has less than this
# setup slack at SS, and the shift sessions hold them untouched while they repair hold.
set shift_guard_ps 120

proc write_setup_critical_nets {file_name} {
  global shift_guard_ps
  set names {}
  foreach net [get_nets *] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "INF" && $slack < $shift_guard_ps} {
        lappend names [get_full_name $net]
        break
      }
    }
  }
  set file [open $file_name w]
  puts $file [join [lsort $names] \n]
  close $file
  puts [format "setup critical nets: %d with less than %d ps of setup slack at SS" [llength $names] $shift_guard_ps]
}

# on while a shift session repairs hold, off before its database is written
proc guard_setup_critical_nets {file_name on} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  set nets {}
  foreach name $names {
    lappend nets {*}[get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  }
  if {[llength $nets] != [llength $names]} {
    error "guard_setup_critical_nets: [llength $names] nets listed in $file_name, [llength $nets] found"
  }
  if {$on} {
    set_dont_touch $nets
  } else {
    unset_dont_touch $nets
  }
  puts "[expr {$on ? "guarded" : "released"}] [llength $nets] setup critical nets"
}

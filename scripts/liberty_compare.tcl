proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "liberty_compare: $name must name a readable file"
  }
  return $::env($name)
}

foreach name {COMPARE_SIDE COMPARE_CORNER} {
  if {![info exists ::env($name)]} {
    error "liberty_compare: $name is not set"
  }
}
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
if {$side ni {block view} || $corner ni {ss ff}} {
  error "liberty_compare: side $side and corner $corner, not block or view and ss or ff"
}

# clocks, case analysis and derates of the functional constraints
set clocks {core_clk ctrl_clk}
set input [open [input_file FLOW_SDC]]
set sdc_lines [split [read $input] \n]
close $input
set clock_commands {}
set derate_commands {}
set created {}
set uncertainties {}
foreach line $sdc_lines {
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock] && $clock in $clocks} {
    lappend clock_commands $line
    lappend created $clock
  } elseif {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s.*\[get_clocks\s+(\S+)\]} $line -> check clock] \
    && $clock in $clocks} {
    lappend clock_commands $line
    lappend uncertainties $clock.$check
  } elseif {[regexp {^\s*set_case_analysis\s} $line]} {
    lappend clock_commands $line
  } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derate_commands $line
  }
}
foreach clock $clocks {
  if {$clock ni $created || "$clock.setup" ni $uncertainties || "$clock.hold" ni $uncertainties} {
    error "liberty_compare: $::env(FLOW_SDC) has no create_clock or no setup and hold uncertainty for $clock"
  }
}
if {![llength $derate_commands]} {
  error "liberty_compare: $::env(FLOW_SDC) has no set_timing_derate"
}

# port, clock and direction of each arc
set arcs {
  sysref core_clk input
  s_axil_wdata[0] ctrl_clk input
  m_axis_tvalid core_clk output
  s_axil_rvalid ctrl_clk output
}
set output_load 5

# design of this side
if {$side eq "block"} {
  source $::env(FLOW_DIR)/kit.tcl
  read_db [input_file COMPARE_DB]
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
  }
} else {
  read_liberty [input_file COMPARE_LIBERTY]
  set cells [get_lib_cells -quiet */julgoldite_ddc]
  if {[llength $cells] != 1} {
    error "liberty_compare: $::env(COMPARE_LIBERTY) has no julgoldite_ddc cell"
  }

  # wrapper with one port for each pin of the cell, buses as vectors
  set scalars {}
  set buses [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[$pin is_bus]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      lappend scalars $name
      dict set directions $name $direction
    }
  }
  set ports [concat $scalars [dict keys $buses]]
  set lines [list "module julgoldite_ddc_wrapper ([join $ports {, }]);"]
  foreach port $ports {
    set range ""
    if {[dict exists $buses $port]} {
      set bits [lsort -integer [dict get $buses $port]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend lines "  [dict get $directions $port] $range$port;"
  }
  lappend lines "  julgoldite_ddc block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);" endmodule
  set wrapper [file join $::env(COMPARE_WORK) wrapper_$corner.v]
  set output [open $wrapper w]
  puts $output [join $lines \n]
  close $output
  read_verilog $wrapper
  link_design julgoldite_ddc_wrapper
}

# constraints of both sides
set_cmd_units -time ps -capacitance fF
foreach command $clock_commands {
  eval $command
}
set_propagated_clock [all_clocks]
foreach {port clock direction} $arcs {
  set found [get_ports -quiet $port]
  if {[llength $found] != 1 || [get_full_name $found] ne $port} {
    error "liberty_compare: no port $port"
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $found
  } else {
    set_output_delay 0 -clock $clock $found
    set_load $output_load $found
  }
}
if {$side eq "block"} {
  read_spef [input_file COMPARE_SPEF]
}

# slack of an input's check, or arrival at an output from its clock's rising edge at zero, in ps, and
# the path it comes from
proc figure {port clock direction min_max} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max -group_path_count 1]
  }
  if {![llength $ends]} {
    error "liberty_compare: no $min_max path [expr {$direction eq "input" ? "from" : "to"}] $port"
  }
  set value ""
  foreach end $ends {
    set path [$end path]
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    if {$direction eq "input"} {
      if {![$end is_check]} {
        error "liberty_compare: the $min_max path from $port ends at $stop with no setup or hold check"
      }
      set capture [get_property $end endpoint_clock]
      if {$capture eq "NULL" || $capture eq "" || [get_name $capture] ne $clock} {
        error "liberty_compare: the $min_max path from $port ends at $stop, which $clock does not capture"
      }
      set figure [$end slack]
      set better [expr {$value eq "" || $figure < $value}]
    } else {
      if {![$end is_output_delay]} {
        error "liberty_compare: the $min_max path to $port is not timed against its output delay"
      }
      # the arrival counts from the launching edge only for a rising edge of the port's own clock
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> launch edge] || $launch ne $clock || $edge ne "^"} {
        error "liberty_compare: the $min_max path to $port starts at $start,\
          which the rising edge of $clock does not launch ([$path tag])"
      }
      set figure [$end data_arrival_time]
      set better [expr {$value eq "" || ($min_max eq "max" ? $figure > $value : $figure < $value)}]
    }
    if {$better} {
      set value $figure
      set route "$start to $stop"
    }
  }
  # an untimed path reads as an infinite figure
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    error "liberty_compare: the $min_max figure of $port cannot be read ($value)"
  }
  return [list [expr {$value * 1e12}] $route]
}

proc report_figures {side corner variant} {
  global arcs
  foreach {port clock direction} $arcs {
    set checks [expr {$direction eq "input" ? {setup max hold min} : {late max early min}}]
    foreach {check min_max} $checks {
      lassign [figure $port $clock $direction $min_max] value route
      puts [format "liberty_compare: figure %s %s %s %s %s %.4f" $corner $side $variant $port $check $value]
      puts "liberty_compare: path $route"
    }
  }
}

if {$side eq "block"} {
  foreach command $derate_commands {
    eval $command
  }
  report_figures block $corner ocv
  unset_timing_derate
  report_figures block $corner plain
} else {
  report_figures view $corner plain
}

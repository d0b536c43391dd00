# clock arrivals measured as sign-off does: midway between early and late, at each register's active edge,
# after the constraints have sourced /opt/signoff/sdc.tcl

# {clock {clock pin {corner ps}}} of the registers; macros are listed apart
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set found $clock [sta::get_full_name $pin] $corner [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

# {clock {clock pin {corner ps}}} of the macros' clock pins
proc macro_latencies {} {
  set found {}
  foreach inst [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner seconds} $corners {
          dict set found $clock [sta::get_full_name $pin] $corner [expr {$seconds * 1e12}]
        }
      }
    }
  }
  return $found
}

proc port_side {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[$block findBTerm $name] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  return south
}

# {clock pin side} of every register that a port's timed path starts or ends at; bounded paths
# (resets and crossings) and ports held by case analysis are left out, as sign-off leaves them
proc port_registers {} {
  set found {}
  set inputs [lmap port [all_inputs] { if {[sta::is_clock_src [sta::get_port_pin $port]]} continue; set port }]
  foreach end [find_timing_paths -from $inputs -path_delay max -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set found [sta::get_full_name [[$end target_clk_path] pin]] [port_side [sta::get_full_name [get_property $end startpoint]]]
  }
  foreach port [all_outputs] {
    set side [port_side [get_full_name $port]]
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[sta::is_clock $pin]} {
        dict set found [sta::get_full_name $pin] $side
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one row a clock and corner: sinks, mean register latency, largest latency and skew over registers and
# macro clock pins together, and the port registers' groups by edge, each as its mean offset from the
# registers' mean and its worst register's
proc clock_table {} {
  set registers [register_latencies]
  set macros [macro_latencies]
  set at_ports [port_registers]
  set rows {}
  dict for {clock pins} $registers {
    foreach corner [lsort [dict keys [lindex [dict values $pins] 0]]] {
      set latencies [dict map {pin corners} $pins { dict get $corners $corner }]
      set values [dict values $latencies]
      set average [mean $values]
      set groups {}
      set worst 0.0
      dict for {pin latency} $latencies {
        if {[dict exists $at_ports $pin]} {
          dict lappend groups [dict get $at_ports $pin] [expr {$latency - $average}]
          set worst [expr {max($worst, abs($latency - $average))}]
        }
      }
      set group_text [lmap side [lsort [dict keys $groups]] {
        set offsets [dict get $groups $side]
        format "%s %d %+.0f" $side [llength $offsets] [mean $offsets]
      }]
      set macro_text {}
      set sinks $values
      if {[dict exists $macros $clock]} {
        set macro_values [lmap {pin corners} [dict get $macros $clock] { dict get $corners $corner }]
        set offsets [lmap value $macro_values { expr {$value - $average} }]
        set macro_text [format "%d macro pins %+.0f to %+.0f" [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        lappend sinks {*}$macro_values
      }
      lappend rows [list $clock $corner [llength $sinks] $average [tcl::mathfunc::max {*}$sinks] \
        [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}] $worst [join $group_text ", "] $macro_text]
    }
  }
  return $rows
}

proc write_clock_table {rows file_name} {
  set file [open $file_name w]
  puts $file [format "%-12s %-6s %6s %8s %8s %8s %8s  %s" clock corner sinks "mean ps" "max ps" "skew ps" "port ps" "port groups (edge, registers, mean offset ps); macro pins' offsets from the mean"]
  foreach row $rows {
    lassign $row clock corner sinks average largest skew worst groups macros
    puts $file [format "%-12s %-6s %6d %8.1f %8.1f %8.1f %8.1f  %s%s" $clock $corner $sinks $average $largest $skew $worst $groups \
      [expr {$macros eq "" ? "" : "; $macros"}]]
  }
  close $file
  puts [exec cat $file_name]
}

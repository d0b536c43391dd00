source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl

# limits of the specification, in ps; an override may only tighten them
set delay_limit 470
set spread_limit 120
foreach {name variable} {GRAY_DELAY_LIMIT_PS delay_limit GRAY_SPREAD_LIMIT_PS spread_limit} {
  if {![info exists ::env($name)]} continue
  if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
    error "gray_bus: $name = $::env($name) is no tighter than the specification's [set $variable] ps"
  }
  set $variable $::env($name)
}

# inputs
if {![info exists ::env(FLOW_DB)] || ![file readable $::env(FLOW_DB)]} {
  error "gray_bus: no database, FLOW_DB must name a readable .odb"
}
set database $::env(FLOW_DB)
set spef ""
if {[info exists ::env(FLOW_SPEF)]} {
  set spef $::env(FLOW_SPEF)
  if {![file readable $spef]} {
    error "gray_bus: FLOW_SPEF $spef cannot be read"
  }
}

read_db $database
read_kit_timing
set ::clock_tree_built 1
read_stage_constraints
source $platform/setRC.tcl
# the lane clocks share no period with core_clk, and every path timed here is a bounded crossing
suppress_message STA 1010

# a routed database is judged only on its extracted parasitics
if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "read from $spef"
} else {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      error "gray_bus: $database is routed, so FLOW_SPEF must give its extracted parasitics"
    }
  }
  if {![grt::have_routes]} {
    error "gray_bus: $database has no global routes and FLOW_SPEF is not set"
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
}

# the eight Gray pointer buses of the elastic buffers, six bits each
set pointer_bits 6
set expected {}
foreach lane {0 1 2 3} {
  foreach side {write read} {
    lappend expected "u_link.g_lane\[$lane\].u_eb.u_${side}_pointer_sync"
  }
}

# first stages by instance name: {bus {bit D-pin}}
set buses [dict create]
foreach bus $expected {
  dict set buses $bus {}
}
set first_stages {}
foreach cell [get_cells -quiet u_link.*_pointer_sync.sync_stage1*] {
  set name [get_full_name $cell]
  if {![regexp {^(.+_pointer_sync)\.sync_stage1\[(\d+)\]} $name -> bus bit]} continue
  set data_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      set data_pin $pin
    }
  }
  if {$data_pin eq ""} {
    error "gray_bus: $name has no D pin"
  }
  dict lappend buses $bus [list $bit $data_pin]
  lappend first_stages $data_pin
}

# the constraints bound these crossings by set_max_delay and a hold false path, and the false path
# leaves the first stages no early arrival; both are replaced by bounds on the data path alone, so
# that the latest and the earliest arrival both count from the launching register's clock pin
if {[llength $first_stages]} {
  unset_path_exceptions -to $first_stages
  set_max_delay $delay_limit -ignore_clock_latency -to $first_stages
  set_min_delay 0 -ignore_clock_latency -to $first_stages
}

# {latest earliest clock-offset crossings} of one first stage, in ps; the clock offset is the
# launching register's late clock arrival less the first stage's, both from their own clock's edge
proc bit_delays {pin corner} {
  set latest ""
  set earliest ""
  set launch 0.0
  set capture 0.0
  set crossings {}
  foreach min_max {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $pin -path_delay $min_max -corner $corner] {
        if {![$end is_path_delay]} {
          error "gray_bus: [get_full_name $pin] is not timed as a bounded crossing"
        }
        set from [get_property $end startpoint_clock]
        set to [get_property $end endpoint_clock]
        if {$from eq "NULL" || $from eq ""} {
          error "gray_bus: [get_full_name $pin] is reached from [get_full_name [get_property $end startpoint]], which no clock launches"
        }
        lappend crossings [list [get_name $from] [get_name $to]]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        if {$min_max eq "max"} {
          set launch [expr {[[$end path] arrival] * 1e12 - $arrival}]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        } else {
          set capture [expr {[[$end target_clk_path] arrival] * 1e12}]
          if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
          }
        }
      }
    }
  }
  return [list $latest $earliest [expr {$launch - $capture}] [lsort -unique $crossings]]
}

puts "gray_bus: $database, parasitics $parasitics"
puts "gray_bus: delay from the launching register's clock pin to the first stage's D pin (clock-to-output and"
puts "gray_bus: wires, 5% OCV, no clock latency); spread is the latest late arrival less the earliest early arrival"
puts "gray_bus: over the bus's bits and both edges; limits $delay_limit ps and $spread_limit ps at the slow corner"
puts "gray_bus: clock skew, not judged, is the spread of the bits' launching less capturing clock arrivals"
set row_format "%-44s  %-10s  %-10s  %4s  %-6s  %8s  %7s  %9s  %13s  %s"
puts [format $row_format bus from to bits corner "worst ps" "best ps" "spread ps" "clock skew ps" result]

set failures 0
dict for {bus bits} $buses {
  if {[llength $bits] == 0} {
    puts [format $row_format $bus - - 0 - - - - - "FAIL, no first stage found"]
    incr failures
    continue
  }
  foreach corner {slow fast} {
    set worst ""
    set best ""
    set offsets {}
    set crossings {}
    set problems {}
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit pin
      lassign [bit_delays $pin $corner] latest earliest offset clocks
      if {$latest eq "" || $earliest eq ""} {
        lappend problems "bit $bit has no timed path from a register"
        continue
      }
      lappend offsets $offset
      set crossings [lsort -unique [concat $crossings $clocks]]
      if {$worst eq "" || $latest > $worst} {
        set worst $latest
      }
      if {$best eq "" || $earliest < $best} {
        set best $earliest
      }
    }
    if {[llength $bits] != $pointer_bits} {
      lappend problems "[llength $bits] of $pointer_bits bits"
    }
    if {[llength $crossings] > 1} {
      lappend problems "launched and captured by [join $crossings {, }]"
    }
    lassign [lindex $crossings 0] from to
    if {[llength $crossings] && $from eq $to} {
      lappend problems "no clock crossing"
    }
    if {$worst eq ""} {
      puts [format $row_format $bus - - [llength $bits] $corner - - - - "FAIL, [join $problems {, }]"]
      incr failures
      continue
    }
    set spread [expr {$worst - $best}]
    set clock_skew [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    if {$corner eq "slow"} {
      if {$worst > $delay_limit} {
        lappend problems "delay over $delay_limit ps"
      }
      if {$spread > $spread_limit} {
        lappend problems "spread over $spread_limit ps"
      }
      set result [expr {[llength $problems] ? "FAIL, [join $problems {, }]" : "PASS"}]
    } else {
      set result [expr {[llength $problems] ? "FAIL, [join $problems {, }]" : "not judged"}]
    }
    if {[string match FAIL* $result]} {
      incr failures
    }
    puts [format $row_format $bus $from $to [llength $bits] $corner [format %.1f $worst] [format %.1f $best] [format %.1f $spread] [format %.1f $clock_skew] $result]
  }
}

if {$failures} {
  puts "gray_bus: FAIL, $failures [expr {$failures == 1 ? "row" : "rows"}] above"
  exit 1
}
puts "gray_bus: PASS, [dict size $buses] buses"

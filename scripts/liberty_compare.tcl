proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "liberty_compare: $name must name a readable file"
  }
  return $::env($name)
}

foreach name {COMPARE_SIDE COMPARE_MODE COMPARE_CORNER COMPARE_ARCS COMPARE_WORK} {
  if {![info exists ::env($name)]} {
    error "liberty_compare: $name is not set"
  }
}
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
if {$side ni {block view before} || $corner ni {ss ff}} {
  error "liberty_compare: side $side and corner $corner, not block, view or before and ss or ff"
}

# port, clock, clock pin and direction of each arc
set arcs {}
foreach arc [split $::env(COMPARE_ARCS) ";"] {
  if {[llength $arc] != 4 || [lindex $arc 3] ni {input output}} {
    error "liberty_compare: '$arc' is not a port, clock, clock pin and direction"
  }
  lappend arcs {*}$arc
}
set output_load 5

# the mode's constraints without the board's drive and load and without the port budgets, which the
# compare sets itself
set input [open [input_file COMPARE_SDC]]
set sdc_lines [split [read -nonewline $input] \n]
close $input
set kept {}
set derates {}
foreach line $sdc_lines {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load)\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "liberty_compare: a continued line can't be left out: $line"
    }
    continue
  }
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+[\d.]+\s*$} $line]} {
    lappend derates [string trim $line]
  }
  lappend kept $line
}
if {[llength $derates] != 2} {
  error "liberty_compare: $::env(COMPARE_SDC) has no global early and late set_timing_derate"
}

# design of this side
if {$side eq "block"} {
  source $::env(FLOW_DIR)/kit.tcl
  read_db [input_file COMPARE_DB]
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1010
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
  }
  set sdc [file join $::env(COMPARE_WORK) ${mode}_block.sdc]
  set output [open $sdc w]
  puts $output [join $kept \n]
  close $output
  set ::clock_tree_built 1
  read_sdc $sdc
} else {
  # the top's reading: the early view for the early analysis and the late one for the late, or release
  # 1.0's single view for both
  if {$side eq "view"} {
    read_liberty -min [input_file COMPARE_EARLY]
    read_liberty -max [input_file COMPARE_LATE]
  } else {
    read_liberty [input_file COMPARE_BEFORE]
  }
  set cells [get_lib_cells -quiet */julgoldite_ddc]
  if {[llength $cells] != [expr {$side eq "view" ? 2 : 1}]} {
    error "liberty_compare: the views of $side hold [llength $cells] julgoldite_ddc cells"
  }

  # wrapper with one port for each pin of the cell, buses as vectors
  set scalars {}
  set buses [dict create]
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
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
  set wrapper [file join $::env(COMPARE_WORK) wrapper_${side}_${mode}_$corner.v]
  set output [open $wrapper w]
  puts $output [join $lines \n]
  close $output
  read_verilog $wrapper
  link_design julgoldite_ddc_wrapper

  # the top's clocks reach the block's pins at zero, and the top derates its own cells and wires
  set created {}
  foreach {port clock clock_pin direction} $arcs {
    if {$clock ni $created} {
      create_clock -name $clock -period 1000 [get_ports $clock_pin]
      lappend created $clock
    }
  }
  set_propagated_clock [all_clocks]
  foreach command $derates {
    eval $command
  }
  # the views carry the block's OCV, so the top does not derate the block again
  if {$side eq "view"} {
    set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells block]
    set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells block]
  }
}

# a zero budget on each compared port, against its clock at the pin
set_cmd_units -time ps -capacitance fF
set delayed {}
foreach {port clock clock_pin direction} $arcs {
  set found [get_ports -quiet $port]
  if {[llength $found] != 1 || [get_full_name $found] ne $port} {
    error "liberty_compare: no port $port"
  }
  set add [expr {$port in $delayed ? "-add_delay" : ""}]
  lappend delayed $port
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock {*}$add $found
  } else {
    set_output_delay 0 -clock $clock {*}$add $found
    set_load $output_load $found
  }
}
if {$side eq "block"} {
  read_spef [input_file COMPARE_SPEF]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Inputs: setup is the latest data less the earliest clock at the capturing register plus its setup
# time, hold the latest clock less the earliest data plus its hold time, both from the clock at the
# pin and the worst over the registers that the clock captures. Outputs: the earliest and latest
# arrival from the rising clock edge at the pin.
proc figures {port clock direction rise_fall} {
  set values [dict create]
  if {$direction eq "input"} {
    set ends [find_timing_paths -${rise_fall}_from [get_ports $port] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 4]
  } else {
    set ends [find_timing_paths -${rise_fall}_to [get_ports $port] -path_delay min_max \
      -group_path_count 100 -endpoint_path_count 1]
  }
  foreach end $ends {
    set stop [get_full_name [get_property $end endpoint]]
    set arrival [ps [$end data_arrival_time]]
    if {$direction eq "input"} {
      set capture [$end target_clk]
      if {$capture in {NULL {}} || [get_name $capture] ne $clock} continue
      if {[[$end target_clk_edge] transition] ne "^"} {
        error "liberty_compare: $clock captures $port at $stop on a falling edge"
      }
      set clock_delay [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$arrival - $clock_delay + $margin}]
      } else {
        set check hold
        set value [expr {$clock_delay - $arrival + $margin}]
      }
      set worse [expr {![dict exists $values $check] || $value > [lindex [dict get $values $check] 0]}]
    } else {
      if {![$end is_output_delay]} {
        error "liberty_compare: the path to $port is not timed against its output delay"
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch edge]} {
        error "liberty_compare: the path to $port has an unparsed tag: [[$end path] tag]"
      }
      if {$launch ne $clock} continue
      if {$edge ne "^"} {
        error "liberty_compare: the path to $port starts on a falling edge of $clock"
      }
      if {[$end min_max] eq "max"} {
        set check late
        set worse [expr {![dict exists $values late] || $arrival > [lindex [dict get $values late] 0]}]
      } else {
        set check early
        set worse [expr {![dict exists $values early] || $arrival < [lindex [dict get $values early] 0]}]
      }
      set value $arrival
    }
    # an untimed path reads as an infinite figure
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "liberty_compare: the $check figure of $port cannot be read ($value)"
    }
    if {$worse} {
      dict set values $check [list $value "[get_full_name [get_property $end startpoint]] to $stop"]
    }
  }
  return $values
}

foreach {port clock clock_pin direction} $arcs {
  set checks [expr {$direction eq "input" ? {setup hold} : {late early}}]
  foreach rise_fall {rise fall} {
    set values [figures $port $clock $direction $rise_fall]
    foreach check $checks {
      if {[dict exists $values $check]} {
        lassign [dict get $values $check] value route
        puts [format "liberty_compare: figure %s %s %s %s %s %s %s %.4f" \
          $mode $corner $side $port $clock $check $rise_fall $value]
        puts "liberty_compare: path $route"
      } else {
        puts "liberty_compare: figure $mode $corner $side $port $clock $check $rise_fall none"
      }
    }
  }
}

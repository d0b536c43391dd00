source $::env(FLOW_DIR)/kit.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name julgoldite_ddc_${mode}_$corner
set work $build/views/work

read_db $build/final/julgoldite_ddc.odb

# one corner in the session: with several loaded, every view gets the slow corner's clock-to-output
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1010
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/final/julgoldite_ddc.spef
report_worst_slack -max
report_worst_slack -min

# The tool's model leaves the derates out and gives each output one arc, from its latest path. Its
# arcs are therefore timed again with the derates, from the earliest and from the latest path, and
# written as an early and a late library. Each arc is first timed without the derates and must then
# equal the tool's, so that both time the same paths.
set model $work/$name.model.lib
write_timing_model -library_name $name $model

# sign-off load on every output, at which the clock-to-output tables are exact
set board_load 5
set tolerance 0.01

proc fail {message} {
  error "timing_view: $message"
}

# arcs of the model: pin capacitance, and for each pin, related pin and timing type, its tables as
# {index values} with an empty index for a scalar
proc read_model {file_name} {
  set input [open $file_name]
  set lines [split [read -nonewline $input] \n]
  close $input
  set arcs [dict create]
  set capacitance [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE]+);} $line -> value] && $pin ne ""} {
      dict set capacitance $pin $value
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> text]} {
      dict set arcs [list $pin $related $type $table] [list $index [split [string map {" " ""} $text] ,]]
    }
  }
  return [list $arcs $capacitance]
}

# linear in the load, as the timer reads a one-dimensional table
proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $load > [lindex $index $at+1]} {incr at} {}
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

lassign [read_model $model] model_arcs pin_capacitance
set clock_pins [dict create]
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [get_property $clock sources]]
}

# ports with arcs, and an input delay of 0 on the clock of each related pin
set inputs [dict create]
set outputs [dict create]
dict for {key table} $model_arcs {
  lassign $key pin related type
  if {$type in {setup_rising hold_rising}} {
    dict set inputs $pin $related 1
  } elseif {$type eq "rising_edge"} {
    dict set outputs $pin $related 1
  } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
    fail "$model has a $type arc on $pin, which this script does not time"
  }
}
dict for {pin related} $inputs {
  set add {}
  foreach clock [dict keys $clock_pins] {
    if {[dict get $clock_pins $clock] in [dict keys $related]} {
      set_input_delay 0 -clock $clock {*}$add [get_ports $pin]
      set add -add_delay
    }
  }
}

# setup and hold of an input as the tool forms them: the latest data less the earliest clock plus the
# setup time, and the latest clock less the earliest data plus the hold time, the worst over the ends
proc input_arcs {pin} {
  global clock_pins
  set figures [dict create]
  foreach {from table} {-rise_from rise_constraint -fall_from fall_constraint} {
    set ends [find_timing_paths $from [get_ports $pin] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 4]
    foreach end $ends {
      set clock [$end target_clk]
      if {$clock in {NULL {}}} continue
      if {[[$end target_clk_edge] transition] ne "^"} {
        fail "$pin has a path to [get_full_name [get_property $end endpoint]] on a falling clock edge"
      }
      set arrival [ps [$end data_arrival_time]]
      set clock_delay [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set type setup_rising
        set value [expr {$arrival - $clock_delay + $margin}]
      } else {
        set type hold_rising
        set value [expr {$clock_delay - $arrival + $margin}]
      }
      set key [list $pin [dict get $clock_pins [get_name $clock]] $type $table]
      if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

# earliest and latest arrival at an output, from a rising clock edge at zero
proc output_arcs {pin} {
  global clock_pins
  set figures [dict create]
  foreach {to table} {-rise_to cell_rise -fall_to cell_fall} {
    set ends [find_timing_paths $to [get_ports $pin] -path_delay min_max -unconstrained \
      -group_path_count 10 -endpoint_path_count 1]
    foreach end $ends {
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock edge] || $edge ne "^"} {
        fail "the [$end min_max] path to $pin is not launched by a rising clock edge ([[$end path] tag])"
      }
      set key [list $pin [dict get $clock_pins $clock] [$end min_max] $table]
      if {[dict exists $figures $key]} {
        fail "$pin has a second [$end min_max] path from $clock"
      }
      dict set figures $key [ps [$end data_arrival_time]]
    }
  }
  return $figures
}

# clock tree paths as report_clock_latency gives them, earliest and latest sink for each edge
proc clock_tree_arcs {} {
  global clock_pins
  set figures [dict create]
  set report [sta::redirect_string_begin; report_clock_latency -digits 5; sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set table ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set table [expr {$from eq "rise" ? "cell_rise" : "cell_fall"}]
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> early late]} {
      set pin [dict get $clock_pins $clock]
      dict set figures [list $pin {} min_clock_tree_path $table] $early
      dict set figures [list $pin {} max_clock_tree_path $table] $late
    }
  }
  return $figures
}

proc all_arcs {pins command} {
  set figures [dict create]
  foreach pin $pins {
    set figures [dict merge $figures [$command $pin]]
  }
  return $figures
}

# without the derates, as the tool times
set input [open $::env(FLOW_SDC)]
set derates [lsearch -all -inline -regexp [split [read $input] \n] {^\s*set_timing_derate\s}]
close $input
if {![llength $derates]} {
  fail "$::env(FLOW_SDC) has no set_timing_derate"
}
unset_timing_derate
set plain [dict merge [all_arcs [dict keys $inputs] input_arcs] [clock_tree_arcs]]
set plain_outputs [all_arcs [dict keys $outputs] output_arcs]

dict for {key table} $model_arcs {
  lassign $key pin related type table_name
  lassign $table index values
  if {$type eq "rising_edge"} {
    if {$table_name ni {cell_rise cell_fall}} continue
    set figure_key [list $pin $related max $table_name]
    set expected [table_value $index $values [dict get $pin_capacitance $pin]]
  } else {
    set figure_key $key
    set expected [lindex $values 0]
  }
  if {![dict exists $plain $figure_key] && ![dict exists $plain_outputs $figure_key]} {
    fail "no path gives the $type arc $table_name of $pin to '$related'"
  }
  set figure [expr {[dict exists $plain $figure_key] ? [dict get $plain $figure_key] : [dict get $plain_outputs $figure_key]}]
  if {abs($figure - $expected) > $tolerance} {
    fail [format "the %s arc %s of %s is %.5f ps without the derates, and %.5f ps in the tool's model" \
      $type $table_name $pin $figure $expected]
  }
}
foreach key [concat [dict keys $plain] [dict keys $plain_outputs]] {
  lassign $key pin related type table_name
  if {$type in {min max}} {
    set type rising_edge
  }
  if {![dict exists $model_arcs [list $pin $related $type $table_name]]} {
    fail "the model has no $type arc $table_name of $pin to '$related', which the block times"
  }
}
puts "timing_view: [dict size $model_arcs] tables of the model checked without the derates"

# with the derates and the sign-off load on every output, read with the parasitics again so that the
# load counts
set_load $board_load [all_outputs]
read_spef $build/final/julgoldite_ddc.spef
foreach command $derates {
  eval $command
}
set ocv [dict merge [all_arcs [dict keys $inputs] input_arcs] [clock_tree_arcs]]
set ocv_outputs [all_arcs [dict keys $outputs] output_arcs]
unset_timing_derate
set plain_outputs [all_arcs [dict keys $outputs] output_arcs]

# A clock-to-output table is the block's figure with OCV at the sign-off load, and follows the tool's
# table over the load, scaled by the arc's derate.
proc output_values {pin related table_name min_max index values} {
  global ocv_outputs plain_outputs pin_capacitance board_load
  set key [list $pin $related $min_max $table_name]
  if {![dict exists $ocv_outputs $key]} {
    fail "$pin has no $min_max path from $related"
  }
  set figure [dict get $ocv_outputs $key]
  set scale [expr {$figure / [dict get $plain_outputs $key]}]
  set anchor [table_value $index $values [expr {[dict get $pin_capacitance $pin] + $board_load}]]
  return [lmap value $values {expr {$figure + $scale * ($value - $anchor)}}]
}

proc write_view {model file_name library side} {
  global ocv
  set input [open $model]
  set lines [split [read -nonewline $input] \n]
  close $input
  set output [open $file_name w]
  set pin ""
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      set line "${indent}comment                        : \"generated by flow/timing_view.tcl from write_timing_model\
        and the block's own timing with its derates: $side clock-to-output arcs, setup and hold with OCV\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table_name]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
      set values [split [string map {" " ""} $text] ,]
      if {$type eq "rising_edge" && $table_name in {cell_rise cell_fall}} {
        set values [output_values $pin $related $table_name [expr {$side eq "early" ? "min" : "max"}] $index $values]
      } elseif {$type ne "rising_edge"} {
        set values [list [dict get $ocv [list $pin $related $type $table_name]]]
      }
      set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
    }
    puts $output $line
  }
  close $output
}

foreach side {early late} {
  write_view $model $build/views/${name}_$side.lib ${name}_$side $side
}

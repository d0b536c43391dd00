set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build/place/julgoldite_ddc.odb"}]
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$::env(FLOW_DIR)/settings.tcl"}]

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# targets of the specification
set target_utilization 53.0
set target_aspect 1.3
# outline frozen with release 1.1's RTL: die width and height, core box, in um
set target_die {193.952 149.040}
set target_core {4.320 4.320 189.540 146.880}
set target_spacing 14.0
set target_history_channel 20.0
set target_context_channel 15.0
set target_top_layer M7
set target_reserved {M7 0.016 0.064 3}
set allowed_orientations {R0 MX MY R180}
set edge_layers {west {M4 M6} east {M4 M6} north {M5} south {M5}}

# flow settings
source $settings
if {$core_utilization != $target_utilization} {
  fail "settings: utilization $core_utilization%, the target is $target_utilization%"
}
if {$core_aspect != $target_aspect} {
  fail "settings: aspect $core_aspect, the target is $target_aspect"
}
if {$macro_spacing < $target_spacing} {
  fail "settings: macro spacing $macro_spacing um is under $target_spacing um"
}
if {$macro_halo <= 0} {
  fail "settings: macros have no halo"
}
if {![near $history_channel $target_history_channel 2.0]} {
  fail "settings: history channel $history_channel um, the target is about $target_history_channel um"
}
if {$context_channel < $target_context_channel} {
  fail "settings: context channel $context_channel um is under $target_context_channel um"
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  if {[lindex [split $range -] 1] ne $target_top_layer} {
    fail "settings: $kind routing $range does not end at $target_top_layer"
  }
}
if {[list $reserved_layer $reserved_offset $reserved_pitch $reserved_every] ne $target_reserved} {
  fail "settings: reserved tracks $reserved_layer $reserved_offset $reserved_pitch $reserved_every, the target is $target_reserved"
}
foreach side {west east north south} {
  set layer [set pin_layer_$side]
  if {$layer ni [dict get $edge_layers $side]} {
    fail "settings: $side pins on $layer"
  }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline and utilization at the start, from the synthesized cells and the macros
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {![near [expr {$core_width / $core_height}] $target_aspect 0.02]} {
  fail [format "outline: core %.2f x %.2f um is not %.1f:1" $core_width $core_height $target_aspect]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {![near [expr {$die_width / $die_height}] $target_aspect 0.005]} {
  fail [format "outline: die %.3f x %.3f um is not %.1f:1" $die_width $die_height $target_aspect]
}
puts [format "check_floorplan: die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
if {![info exists outline_die] || ![info exists outline_core]} {
  fail "settings: no frozen outline"
} elseif {$outline_die ne $target_die || $outline_core ne $target_core} {
  fail "settings: outline $outline_die, core $outline_core, the frozen ones are $target_die and $target_core"
}
lassign $target_die frozen_width frozen_height
if {![near $die_width $frozen_width 0.0005] || ![near $die_height $frozen_height 0.0005] || [um [$die xMin]] != 0 || [um [$die yMin]] != 0} {
  fail [format "outline: die %.3f x %.3f um is not the frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach value $core_box target $target_core {
  if {![near $value $target 0.0005]} {
    fail [format "outline: core %s um is not the frozen %s um" $core_box $target_core]
    break
  }
}
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$property eq "NULL"} {
  fail "utilization: the floorplan did not record the synthesized cell area"
} else {
  set utilization [expr {100.0 * ([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  if {![near $utilization $target_utilization 0.5]} {
    fail [format "utilization: %.1f%% at the start, the target is %.1f%%" $utilization $target_utilization]
  }
  puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%% at the start" $core_width $core_height $utilization]
}

# macros: orientation, grid, core, edges, spacing, keep-outs
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed_orientations} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  set gaps [list west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
    south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]]
  dict for {edge gap} $gaps {
    if {$gap < 0} {
      fail "macro $name leaves the core on the $edge"
    } elseif {$gap > 0 && $gap < $target_spacing} {
      fail [format "macro %s is %.2f um from the %s core edge" $name $gap $edge]
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set dx [um [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], 0)}]]
    set dy [um [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax], 0)}]]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $target_spacing} {
      fail [format "macros %s and %s are %.2f um apart" $name [$other getName] $distance]
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, the design has ten"
}

# keep-outs: no row and no cell within a halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $name
    }
  }
  return ""
}
set rows_in_keepouts {}
foreach row [$block getRows] {
  set macro [in_keepout [$row getBBox]]
  if {$macro ne ""} {
    dict incr rows_in_keepouts $macro
  }
}
dict for {macro rows} $rows_in_keepouts {
  fail "$rows rows lie in the keep-out of $macro"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[in_keepout [$inst getBBox]] ne ""} {
    incr intruders
  }
}
if {$intruders} {
  fail "$intruders cells lie in macro keep-outs"
}

# the named macro roles: buffers flush west with pins east, histories flush south facing each other
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  switch $master {
    fakeregfile_32x46 {
      if {[$box xMin] != [$core xMin] || !$pins_east} {
        fail "elastic buffer [$inst getName] is not flush west with its pins east"
      }
    }
    fakeram_256x128 {
      if {[$box yMin] != [$core yMin]} {
        fail "history [$inst getName] is not flush south"
      }
      lappend histories [list [$box xMin] [$box xMax] $pins_east]
    }
    fakeram7_256x34 {
      set coefficient_box $box
      if {[$box yMax] != [$core yMax]} {
        fail "coefficient RAM is not flush north"
      }
    }
    fakeram7_64x256 {
      set context [list $box $pins_east]
    }
  }
}
lassign [lsort -integer -index 0 $histories] west east
set channel [um [expr {[lindex $east 0] - [lindex $west 1]}]]
if {![lindex $west 2] || [lindex $east 2] || ![near $channel $target_history_channel 2.0]} {
  fail [format "histories do not face each other across a %.0f um channel (%.2f um)" $target_history_channel $channel]
}
if {[$coefficient_box xMax] > [lindex $west 0] && [$coefficient_box xMin] < [lindex $east 1]} {
  fail "coefficient RAM lies within the x span of the histories"
}
lassign $context context_box context_pins_east
set channel_x0 [expr {$context_pins_east ? [$context_box xMax] : [$context_box xMin] - round($target_context_channel * $dbu)}]
set channel_x1 [expr {$channel_x0 + round($target_context_channel * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $channel_x1 && $channel_x0 < [$box xMax] && [$box yMin] < [$context_box yMax] && [$context_box yMin] < [$box yMax]} {
    fail "macro [$inst getName] lies in the context RAM's pin channel"
  }
}

# pins: edge, layer and order
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { return [list west $layer [$box yMin]] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer [$box yMin]] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer [$box xMin]] }
      if {[$box yMax] == [$die yMax]} { return [list north $layer [$box xMin]] }
    }
  }
  return {none none 0}
}
set expected_edges {
  lane_* west sysref west sync_n west
  m_axis_* east slot_strobe east
  s_axil_* north
  core_clk south ctrl_clk south core_rst_n south ctrl_rst_n south test_mode south scan_* south
}
set lane_extent {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_edge $bterm] edge layer position
  set expected none
  foreach {pattern side} $expected_edges {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$edge ne $expected} {
    fail "pin $name is on the $edge edge, not the $expected"
  } elseif {$layer ni [dict get $edge_layers $edge]} {
    fail "pin $name is on $layer"
  }
  if {[regexp {^lane_\w+_(\d)} $name -> lane]} {
    dict lappend lane_extent $lane $position
  }
  if {$name in {sysref sync_n}} {
    lappend link_control $position
  }
}
for {set lane 0} {$lane < 3} {incr lane} {
  set next [expr {$lane + 1}]
  if {[tcl::mathfunc::min {*}[dict get $lane_extent $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_extent $next]]} {
    fail "lane $lane pins are not all north of lane $next pins"
  }
}
if {[tcl::mathfunc::min {*}$link_control] <= [tcl::mathfunc::max {*}[dict get $lane_extent 2]] ||
    [tcl::mathfunc::max {*}$link_control] >= [tcl::mathfunc::min {*}[dict get $lane_extent 1]]} {
  fail "sysref and sync_n are not between lanes 1 and 2"
}

# reserved tracks: each blocked over the die, nothing else on them
lassign $target_reserved layer_name offset pitch every
set layer [$tech findLayer $layer_name]
set half_width [expr {[$layer getWidth] / 2}]
set track_pitch [expr {round($pitch * $every * $dbu)}]
set first [expr {round($offset * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
for {set x $first} {$x + $half_width <= [$die xMax]} {incr x $track_pitch} {
  if {![dict exists $blocked $x]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing reserved $layer_name tracks are not blocked"
}
proc on_reserved {x0 x1} {
  global first track_pitch half_width
  set k [expr {int(ceil(double($x0 - $half_width - $first) / $track_pitch))}]
  set track [expr {$first + $k * $track_pitch}]
  return [expr {$track - $half_width < $x1 && $x0 < $track + $half_width}]
}
set supply_shapes 0
set supply_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set boxes {}
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$centre + [$via_box xMin]}] [expr {$centre + [$via_box xMax]}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $layer} {
        set boxes [list [list [$wire xMin] [$wire xMax]]]
      } else {
        continue
      }
      foreach box $boxes {
        incr supply_shapes
        if {[on_reserved {*}$box]} {
          incr supply_hits
        }
      }
    }
  }
}
if {$supply_hits} {
  fail "$supply_hits of $supply_shapes supply shapes on $layer_name lie on reserved tracks"
}
puts "check_floorplan: [dict size $blocked] reserved $layer_name tracks blocked, $supply_shapes supply shapes on $layer_name clear of them"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [on_reserved [$box xMin] [$box xMax]]} {
        fail "pin [$bterm getName] lies on a reserved $layer_name track"
      }
    }
  }
}

# routed signal and clock wires: no segment, patch or via landing on the layer covers a reserved track.
# The routing is read from a DEF of the database, since the wire encoding has no Tcl decoder; a wire
# counts at its layer's default width, so a wider non-default wire is judged narrower than it is.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets} {
  set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid].def]
  write_def $def_file
  set via_spans {}
  set via_names {}
  foreach via [concat [$tech getVias] [$block getVias]] {
    dict set via_names [$via getName] 1
    foreach via_box [$via getBoxes] {
      if {[$via_box getTechLayer] eq $layer} {
        dict lappend via_spans [$via getName] [list [$via_box xMin] [$via_box xMax]]
      }
    }
  }
  set signal_shapes 0
  set signal_hits 0
  set unread 0
  set in_nets 0
  set def [open $def_file]
  while {[gets $def line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
      set in_nets [expr {$section eq "NETS"}]
      continue
    }
    if {!$in_nets || ![regexp {^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> route_layer rest]} continue
    set points {}
    set x ""
    set y ""
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $rest]]
    for {set i 0} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set px [lindex $tokens [expr {$i + 1}]]
        set py [lindex $tokens [expr {$i + 2}]]
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        lappend points [list $x $y]
        set i [lsearch -start $i $tokens ")"]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] rx0 ry0 rx1 ry1
        if {$route_layer eq $layer_name} {
          incr signal_shapes
          if {[on_reserved [expr {$x + min($rx0, $rx1)}] [expr {$x + max($rx0, $rx1)}]]} {
            incr signal_hits
          }
        }
        set i [expr {$i + 6}]
      } elseif {[dict exists $via_spans $token]} {
        foreach span [dict get $via_spans $token] {
          incr signal_shapes
          if {[on_reserved [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}]]} {
            incr signal_hits
          }
        }
      } elseif {$token in {MASK STYLE}} {
        incr i
      } elseif {$token ni {TAPER ;} && ![dict exists $via_names $token]} {
        incr unread
      }
    }
    if {$route_layer ne $layer_name} continue
    if {[llength $points] == 1} {
      set points [list [lindex $points 0] [lindex $points 0]]
    }
    for {set k 1} {$k < [llength $points]} {incr k} {
      set x0 [lindex $points [expr {$k - 1}] 0]
      set x1 [lindex $points $k 0]
      incr signal_shapes
      if {[on_reserved [expr {min($x0, $x1) - $half_width}] [expr {max($x0, $x1) + $half_width}]]} {
        incr signal_hits
      }
    }
  }
  close $def
  file delete $def_file
  if {$unread} {
    fail "$unread routing tokens in the DEF were not understood"
  }
  if {$signal_hits} {
    fail "$signal_hits of $signal_shapes routed $layer_name shapes lie on reserved tracks"
  }
  puts "check_floorplan: $routed_nets routed nets, $signal_shapes routed $layer_name shapes, $signal_hits on reserved tracks"
}

# scan: every edge-triggered flop is a scan flop on scan_en, none left plain; placement gives scan_en a
# buffer tree, so every net that buffers drive from the port's net counts as scan_en
set scan_enable_nets [dict create [[$block findBTerm scan_en] getNet] 1]
set pending [dict keys $scan_enable_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $scan_enable_nets [$output getNet]]} {
        dict set scan_enable_nets [$output getNet] 1
        lappend pending [$output getNet]
      }
    }
  }
}
set plain 0
set scan_flops 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF?QN* $master] || [string match DFF?Q* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $scan_enable_nets [[$inst findITerm SE] getNet]]} {
      fail "scan flop [$inst getName] is not enabled by scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr unstitched
    }
  }
}
if {$plain} {
  fail "$plain flops are not scan flops"
}
puts "check_floorplan: $scan_flops scan flops, $unstitched not yet in a chain"

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: PASS $database"

source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set views $build/views
set supply_pin_layer M9

read_db $build/final/julgoldite_ddc.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# pins and header from the tool. Its -bloat_occupied_layers obstructs every layer over the whole die,
# the reserved M7 tracks, the signal pins and the M9 supply pins included, so the obstructions are
# written again below
set raw_lef $views/julgoldite_ddc.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $x0 >= $hx1 || $hy0 >= $y1 || $y0 >= $hy1} {
      lappend result $rect
      continue
    }
    if {$y0 < $hy0} { lappend result [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend result [list $x0 $hy1 $x1 $y1] }
    set ly0 [expr {max($y0, $hy0)}]
    set ly1 [expr {min($y1, $hy1)}]
    if {$x0 < $hx0} { lappend result [list $x0 $ly0 $hx0 $ly1] }
    if {$hx1 < $x1} { lappend result [list $hx1 $ly0 $x1 $ly1] }
  }
  return $result
}

proc microns {value} {
  global dbu
  return [format %.[expr {int(ceil(log10($dbu)))}]f [expr {$value / double($dbu)}]]
}

proc inside {box rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# signal pin shapes by layer
set pin_shapes {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$supply} {
        dict lappend supply_shapes [$bterm getName] $rect
      } else {
        dict lappend pin_shapes [[$box getTechLayer] getName] $rect
      }
    }
  }
}

# the supply pin layer holds nothing but the pins, so it gets no obstruction
set top_layer [$tech findLayer $supply_pin_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} continue
      if {![dict exists $supply_shapes [$net getName]] || ![inside $wire [dict get $supply_shapes [$net getName]]]} {
        error "abstract: [$net getName] has $supply_pin_layer metal outside its pins"
      }
    }
  }
}

# every routing layer below the supply pins is obstructed over the die, except for a clearance around
# each signal pin. The clearance is the spacing of wide metal, because an obstruction counts as wide.
set obstructions {}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$top_layer getRoutingLevel]} continue
  set name [$layer getName]
  lappend routing_layers $name
  set rects [list $die_rect]
  set clearance [$layer getSpacing [expr {min([$die dx], [$die dy])}]]
  if {[dict exists $pin_shapes $name]} {
    foreach pin [dict get $pin_shapes $name] {
      lassign $pin x0 y0 x1 y1
      set rects [subtract $rects [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]]
    }
  }
  dict set obstructions $name $rects
}

# reserved layer: one obstruction of wire width on each of the block's own tracks, so that every
# reserved track keeps the spacing of a minimum-width wire to its neighbours. A single wide
# obstruction between two reserved tracks would need the wide spacing and close them.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set first [expr {round($reserved_offset * $dbu)}]
set reserved_step [expr {round($reserved_pitch * $reserved_every * $dbu)}]
if {$step != round($reserved_pitch * $dbu) || ($first - $origin) % $step} {
  error "abstract: the reserved tracks are not on the $reserved_layer track grid ($origin $count $step)"
}
set half_width [expr {[$layer getWidth] / 2}]
set strips {}
for {set track 0} {$track < $count} {incr track} {
  set x [expr {$origin + $track * $step}]
  if {$x >= $first && ($x - $first) % $reserved_step == 0} continue
  lappend strips [list [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer && ![inside $wire $strips]} {
        error "abstract: [$net getName] has $reserved_layer metal off the block's tracks"
      }
    }
  }
}
if {[dict exists $pin_shapes $reserved_layer]} {
  error "abstract: signal pins on $reserved_layer"
}
dict set obstructions $reserved_layer $strips

# the tool's lines up to its obstructions, the obstructions of other layers as it wrote them, then ours
set input [open $raw_lef]
set output [open $views/julgoldite_ddc.lef w]
set section pins
while {[gets $input line] >= 0} {
  switch $section {
    pins {
      puts $output $line
      if {$line eq "  OBS"} {
        set section obstructions
      }
    }
    obstructions {
      if {$line eq "  END"} {
        foreach name $routing_layers {
          puts $output "    LAYER $name ;"
          foreach rect [dict get $obstructions $name] {
            puts $output "     RECT  [join [lmap value $rect {microns $value}]] ;"
          }
        }
        puts $output $line
        set section rest
      } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> name]} {
        set keep [expr {[[$tech findLayer $name] getType] ne "ROUTING"}]
        if {$keep} {
          puts $output $line
        }
      } elseif {[regexp {^\s+RECT\s} $line]} {
        if {$keep} {
          puts $output $line
        }
      } else {
        error "abstract: unexpected line in the tool's obstructions: $line"
      }
    }
    rest {
      puts $output $line
    }
  }
}
close $input
close $output
if {$section ne "rest"} {
  error "abstract: the tool wrote no obstructions"
}
file delete $raw_lef
dict for {name rects} $obstructions {
  puts "abstract: $name [llength $rects] obstructions"
}

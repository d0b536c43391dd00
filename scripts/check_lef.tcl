source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
set lef_file $::env(LEF_FILE)
set supply_pin_layer M9

set failures 0
proc fail {message} {
  global failures
  puts "check_lef: FAIL $message"
  incr failures
}

read_lef $tech_lef
set tech [ord::get_db_tech]
if {[catch {read_lef $lef_file} message]} {
  puts "check_lef: FAIL $lef_file can't be read: $message"
  exit 1
}
set master [[ord::get_db] findMaster julgoldite_ddc]
if {$master eq "NULL"} {
  puts "check_lef: FAIL $lef_file has no macro julgoldite_ddc"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
set top_signal_layer [lindex [split $signal_layers -] 1]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {![dict exists $obstructions [$layer getName]]} {
    fail "no obstruction on [$layer getName]"
  }
  if {[$layer getName] eq $top_signal_layer} break
}

# pins: signal pins on their edge's layer, supply pins on the supply layer
set signal_pins 0
set supply_pins 0
set reserved_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer eq $reserved_layer} {
        lappend reserved_shapes [list "pin $name" $box]
      }
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name has a shape on $layer, not $supply_pin_layer"
        }
        continue
      }
      set edges {}
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
      if {![llength $edges]} {
        fail "pin $name has a shape on $layer off the die edge"
        continue
      }
      set layers [lmap edge $edges {set pin_layer_$edge}]
      if {$layer ni $layers} {
        fail "pin $name on the $edges edge is on $layer, not [join $layers { or }]"
      }

      # an obstruction within its spacing of the pin on the pin's layer keeps the top's wire off it
      if {[dict exists $obstructions $layer]} {
        foreach obstruction [dict get $obstructions $layer] {
          set clearance [[$box getTechLayer] getSpacing [expr {min([$obstruction getDX], [$obstruction getDY])}]]
          if {[$obstruction xMin] < [$box xMax] + $clearance && [$box xMin] - $clearance < [$obstruction xMax] &&
              [$obstruction yMin] < [$box yMax] + $clearance && [$box yMin] - $clearance < [$obstruction yMax]} {
            fail "pin $name is blocked by an obstruction on $layer"
            break
          }
        }
      }
    }
  }
  if {!$shapes} {
    fail "pin $name has no shape"
  }
  if {$supply} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
if {!$signal_pins || !$supply_pins} {
  fail "$signal_pins signal pins and $supply_pins supply pins"
}

# reserved tracks: a wire of minimum width on each must keep its spacing to every obstruction, and the
# spacing to an obstruction follows the obstruction's width
set layer [$tech findLayer $reserved_layer]
set dbu [$tech getDbUnitsPerMicron]
set half_width [expr {[$layer getWidth] / 2}]
set track_pitch [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set first [expr {round($reserved_offset * $dbu)}]
set last [expr {($width - $half_width - $first) / $track_pitch}]
if {[dict exists $obstructions $reserved_layer]} {
  foreach box [dict get $obstructions $reserved_layer] {
    lappend reserved_shapes [list obstruction $box]
  }
}
set closed {}
foreach shape $reserved_shapes {
  lassign $shape kind box
  set clearance [$layer getSpacing [expr {min([$box getDX], [$box getDY])}]]
  set low [expr {[$box xMin] - $clearance - $half_width - $first}]
  set high [expr {[$box xMax] + $clearance + $half_width - $first}]
  set k0 [expr {max(0, int(floor(double($low) / $track_pitch)) + 1)}]
  set k1 [expr {min($last, int(ceil(double($high) / $track_pitch)) - 1)}]
  for {set k $k0} {$k <= $k1} {incr k} {
    dict lappend closed [expr {$first + $k * $track_pitch}] $kind
  }
}
dict for {track kinds} $closed {
  fail [format "reserved %s track at x = %.3f um is closed by %s" $reserved_layer [expr {$track / double($dbu)}] \
    [join [lsort -unique $kinds] { and }]]
}
puts "check_lef: [expr {$last + 1}] reserved $reserved_layer tracks, [dict size $closed] closed;\
  $signal_pins signal pins, $supply_pins supply pins"

if {$failures} {
  puts "check_lef: $failures failures in $lef_file"
  exit 1
}
puts "check_lef: PASS $lef_file"

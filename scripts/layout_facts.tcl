# outline, pin spans and supply straps of a layout database, as the integration notes give them
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "layout_facts: die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]])"

# pin groups in the integration notes' order
set groups {
  lane_0 {lane_clk_0 lane_rst_n_0 lane_data_0*}
  lane_1 {lane_clk_1 lane_rst_n_1 lane_data_1*}
  sysref_sync {sysref sync_n}
  lane_2 {lane_clk_2 lane_rst_n_2 lane_data_2*}
  lane_3 {lane_clk_3 lane_rst_n_3 lane_data_3*}
  stream {m_axis_* slot_strobe}
  register_bus {s_axil_*}
  clock_reset_test {core_clk ctrl_clk core_rst_n ctrl_rst_n test_mode scan_*}
}

set spans [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {candidate patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    error "layout_facts: pin $name is in no group"
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "layout_facts: pin $name lies off the die edge"
      }
      set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend spans $group [list $edge $layer $centre]
    }
  }
  if {$boxes != 1} {
    error "layout_facts: pin $name has $boxes shapes"
  }
  incr signal_pins
}
puts "layout_facts: $signal_pins signal pins"
foreach {group patterns} $groups {
  if {![dict exists $spans $group]} {
    error "layout_facts: no pin of group $group"
  }
  set entries [dict get $spans $group]
  set sides [lsort -unique [lmap entry $entries {lrange $entry 0 1}]]
  if {[llength $sides] != 1} {
    error "layout_facts: group $group lies on $sides"
  }
  lassign [lindex $sides 0] edge layer
  set positions [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  puts "layout_facts: pins $group: [llength $positions] on $edge $layer, $axis [um [lindex $positions 0]] to [um [lindex $positions end]]"
}

# supply straps on the top layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set centres {}
  set widths {}
  set low {}
  set high {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend widths [um [$box getDX]]
      lappend low [$box yMin]
      lappend high [$box yMax]
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$centres eq ""} {
    error "layout_facts: supply [$bterm getName] has no pin shape"
  }
  set centres [lsort -real $centres]
  puts "layout_facts: supply [$bterm getName]: [llength $centres] straps on [lsort -unique $layers], width [lsort -unique $widths] um, x [join $centres {, }], y [um [tcl::mathfunc::min {*}$low]] to [um [tcl::mathfunc::max {*}$high]]"
}

# After the clock tree: each chain segment between lockup latches is walked again so that flops on one
# leaf clock net follow each other. A scan path then stays inside one leaf, where the launch and capture
# clocks share all but the last wire, and needs no hold buffer for the tree's skew and the OCV derate.
# A segment keeps its first and last flop, so its lockup latches, its ports and the rule that no segment
# ends on a synchronizer's first stage stay as the scan stage left them.

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest neighbour walk over {key point} pairs from a point, returning the keys in order
proc nearest_walk {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance [scan_distance $from [lindex $items 0 1]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set distance [scan_distance $from [lindex $items $index 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend order [lindex $items $best 0]
    set from [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# the chain's elements from scan_in to scan_out: scan flops and lockup latches, buffers passed over
proc chain_elements {block chain} {
  set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set net [[$port_buffer findITerm A] getNet]
  set elements {}
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend elements $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      lappend elements $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_order: chain $chain passes through $master [$inst getName]"
    }
  }
  return [lreverse $elements]
}

proc order_chains_by_leaf {block chain_count} {
  set junctions_before 0
  set junctions_after 0
  set flops 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # segments: runs of flops between lockup latches
    set segments {}
    set segment {}
    foreach element [chain_elements $block $chain] {
      if {[string match DLL* [[$element getMaster] getName]]} {
        lappend segments $segment
        set segment {}
      } else {
        lappend segment $element
      }
    }
    lappend segments $segment
    foreach segment $segments {
      incr flops [llength $segment]
      for {set index 1} {$index < [llength $segment]} {incr index} {
        if {[[[lindex $segment $index] findITerm CLK] getNet] ne [[[lindex $segment [expr {$index - 1}]] findITerm CLK] getNet]} {
          incr junctions_before
        }
      }
      if {[llength $segment] < 4} {
        incr junctions_after [expr {max([llength $segment] - 1, 0)}]
        continue
      }
      set first [lindex $segment 0]
      set last [lindex $segment end]
      # interior flops grouped by leaf net; groups walked from the first flop, and each group from
      # where the walk enters it
      set groups {}
      foreach flop [lrange $segment 1 end-1] {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
      }
      set group_items {}
      dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach member $members {
          lassign [scan_centre $member] member_x member_y
          incr x $member_x
          incr y $member_y
        }
        lappend group_items [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
      }
      set position [scan_centre $first]
      set ordered [list $first]
      foreach leaf [nearest_walk $group_items $position] {
        set walk [nearest_walk [lmap member [dict get $groups $leaf] { list $member [scan_centre $member] }] $position]
        lappend ordered {*}$walk
        set position [scan_centre [lindex $walk end]]
      }
      lappend ordered $last
      if {[llength $ordered] != [llength $segment]} {
        error "scan_order: a segment of chain $chain lost flops"
      }
      # SI of each flop after the first from the QN of the one before it
      for {set index 1} {$index < [llength $ordered]} {incr index} {
        set scan_input [[lindex $ordered $index] findITerm SI]
        set source [[[lindex $ordered [expr {$index - 1}]] findITerm QN] getNet]
        if {[$scan_input getNet] ne $source} {
          $scan_input disconnect
          $scan_input connect $source
        }
        if {[[[lindex $ordered $index] findITerm CLK] getNet] ne [[[lindex $ordered [expr {$index - 1}]] findITerm CLK] getNet]} {
          incr junctions_after
        }
      }
    }
  }
  puts "scan_order: $flops flops; scan paths between different leaf nets $junctions_before before, $junctions_after after"
}

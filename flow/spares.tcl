# Spare-cell islands, added to the placed design ahead of its electrical repair. Gates are kept by
# dont_touch, with every input on the island's tie-low net and outputs open. Flops stay free, because
# the tree builder stops on a dont_touch sink: each takes the clock of the nearest core or ctrl flop and
# scan_en, so the tree balances it and the scan stage puts it on a chain.

set rows_boxes [lmap row [$block getRows] { $row getBBox }]
set spare_inset [expr {round(2.0 * $dbu)}]

proc in_rows {x y} {
  global rows_boxes spare_inset
  foreach box $rows_boxes {
    if {$x >= [$box xMin] + $spare_inset && $x <= [$box xMax] - $spare_inset && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# the nearest point in the rows within half a pitch, searched in rings of 1 um
proc row_point {x y} {
  global dbu spare_pitch
  set step [expr {round($dbu)}]
  for {set ring 0} {$ring <= $spare_pitch / 2} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[in_rows $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# island centres: the grid, then the dense units
# the grid cuts the core into equal cells no wider or taller than the pitch, an island at each centre
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set islands {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    set point [row_point $x $y]
    if {[llength $point]} {
      lappend islands [list grid {*}$point]
    }
  }
}
set offset [expr {round($spare_dense_offset * $dbu)}]
foreach pattern $spare_dense_units {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    error "spares: no flop matches $pattern"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
    set point [row_point [expr {$centre_x + $dx * $offset}] [expr {$centre_y + $dy * $offset}]]
    if {[llength $point]} {
      lappend islands [list $pattern {*}$point]
    }
  }
}

# reach: an island is added at the farthest row point until every point is within reach
source $::env(FLOW_DIR)/spare_reach.tcl
set samples [row_samples $block]
lassign [farthest_sample $samples $islands] worst worst_x worst_y
while {$worst > $spare_reach * $dbu} {
  set point [row_point $worst_x $worst_y]
  if {![llength $point]} {
    error "spares: no row point near [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]"
  }
  lappend islands [list reach {*}$point]
  lassign [farthest_sample $samples $islands] worst worst_x worst_y
}
set worst [expr {$worst / double($dbu)}]

# clock nets of the two domains that spare flops may join: the core clock port's and the ctrl clock mux's
set core_clock_net [[$block findBTerm core_clk] getNet]
set ctrl_mux [[lindex [[[$block findBTerm ctrl_clk] getNet] getITerms] 0] getInst]
set ctrl_clock_net ""
foreach iterm [$ctrl_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set ctrl_clock_net [$iterm getNet]
  }
}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq $core_clock_net || $clock_net eq $ctrl_clock_net} {
    lassign [$inst getLocation] x y
    lappend domain_flops [list $x $y $clock_net]
  }
}
proc nearest_clock {x y} {
  global domain_flops
  set best ""
  foreach flop $domain_flops {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_net $net
    }
  }
  return $best_net
}

# islands: a tie cell, the gates on its net, the flops on the clock and scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster $spare_tie]
set spare_gates {}
set spare_nets {}
set island_lines {}
set index 0
foreach island $islands {
  lassign $island source x y
  set prefix [format spare_%02d $index]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  lappend spare_gates $tie
  lappend spare_nets $tie_net
  set clock_net [nearest_clock $x $y]
  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {[string match SDF* $master_name]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie_net
        # each flop shifts into itself until the chains are stitched
        set output [odb::dbNet_create $block ${prefix}_[string tolower $kind]_${copy}_q]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spare_gates $inst
    }
  }
  lappend island_lines [format "%-9s %8.2f %8.2f  %-10s %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$clock_net getName] $source]
  incr index
}
global_connect
set_dont_touch [lmap inst $spare_gates { get_cells [$inst getName] }]
set_dont_touch [lmap net $spare_nets { get_nets [$net getName] }]

file mkdir $reports
set spare_report [open $reports/spares.txt w]
puts $spare_report "islands [llength $islands], farthest row point [format %.1f $worst] um from an island"
foreach line $island_lines {
  puts $spare_report $line
}
close $spare_report
puts "spares: [llength $islands] islands, farthest row point [format %.1f $worst] um"

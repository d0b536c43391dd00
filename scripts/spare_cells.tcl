# Spare cells of a layout database against the islands that placement made (SPARE_REPORT, default
# build/place/spares.txt): every island whole, gate inputs on its tie net, gate outputs open, gates
# dont_touch, flops on a clock, scan_en and a chain, and every row point within reach of an island.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_reach.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

set report_file [file join $::env(FLOW_BUILD) place spares.txt]
if {[info exists ::env(SPARE_REPORT)]} {
  set report_file $::env(SPARE_REPORT)
}
# spares joined by a metal change (SPARE_USED, a list with one instance name a line) must be wholly
# connected instead: every input off the tie net, every output driving
source [file join [file dirname [info script]] name_list.tcl]
set used [dict create]
if {[info exists ::env(SPARE_USED)]} {
  set used [read_name_list $::env(SPARE_USED)]
  if {![dict size $used]} {
    error "spare_cells: no instance in $::env(SPARE_USED)"
  }
}
set report [open $report_file]
if {![regexp {^islands (\d+),} [gets $report] -> expected_islands]} {
  error "spare_cells: no island count in $report_file"
}
close $report

# spare instances by island
set islands {}
set counts {}
set area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  if {![regexp {^(spare_\d+)_} [$inst getName] -> island]} continue
  dict lappend islands $island $inst
  dict incr counts [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
if {[dict size $islands] != $expected_islands} {
  lappend faults "[dict size $islands] islands, placement made $expected_islands"
}

# the repairs buffer scan_en, so a spare flop's SE may sit on the port's net or on any net below it
# through buffers (run 023 found 20 spare flops behind repair buffers of scan_en)
set scan_enable_nets [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $scan_enable_nets $net]} continue
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
}
set centres {}
dict for {island insts} $islands {
  set tie [$block findInst ${island}_tie]
  if {$tie eq "NULL"} {
    lappend faults "$island has no tie cell"
    continue
  }
  set tie_net [[$tie findITerm L] getNet]
  set mix {}
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    dict incr mix $master_name
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {$inst eq $tie} continue
    # a used spare stays on its island's terms otherwise: a flop on scan_en and its clock and chain,
    # a gate dont_touch
    if {[dict exists $used $name]} {
      dict unset used $name
      if {[string match SDF* $master_name]} {
        if {![dict exists $scan_enable_nets [[$inst findITerm SE] getNet]]} {
          lappend faults "$name: SE is not on scan_en"
        }
      } elseif {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net eq $tie_net)} {
          lappend faults "$name/$pin, used, is open or on the tie net"
        }
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          lappend faults "$name/$pin, used, drives nothing"
        }
      }
      continue
    }
    if {[string match SDF* $master_name]} {
      if {[[$inst findITerm D] getNet] ne $tie_net} {
        lappend faults "$name: D is not on the tie net"
      }
      if {![dict exists $scan_enable_nets [[$inst findITerm SE] getNet]]} {
        lappend faults "$name: SE is not on scan_en"
      }
      foreach pin {CLK SI QN} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          lappend faults "$name: $pin is open"
        }
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $tie_net} {
        lappend faults "$name/[[$iterm getMTerm] getName] is not on the tie net"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  foreach {master_name count} $spare_mix {
    if {![dict exists $mix $master_name] || [dict get $mix $master_name] != $count} {
      lappend faults "$island holds [expr {[dict exists $mix $master_name] ? [dict get $mix $master_name] : 0}] $master_name, not $count"
    }
  }
  lappend centres [list $island [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

foreach name [dict keys $used] {
  lappend faults "$name is listed as used but is no spare of an island"
}
# reach
lassign [farthest_sample [row_samples $block] $centres] worst worst_x worst_y
set worst [expr {$worst / double($dbu)}]
if {$worst > $spare_reach} {
  lappend faults [format "the row point at %.1f %.1f um is %.1f um from an island" \
    [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}] $worst]
}

puts [format "spare_cells: %d islands, %d cells, %.1f um2 (%.2f%% of the standard cells), farthest row point %.1f um" \
  [dict size $islands] [tcl::mathop::+ 0 {*}[dict values $counts]] [expr {$area / double($dbu * $dbu)}] \
  [expr {100.0 * $area / $cell_area}] $worst]
foreach master_name [lsort [dict keys $counts]] {
  puts [format "spare_cells: %-22s %d" $master_name [dict get $counts $master_name]]
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "spare_cells: FAIL $fault"
  }
  exit 1
}
puts "spare_cells: PASS"

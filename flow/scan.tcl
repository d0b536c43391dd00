source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scan_order.tcl
set build $::env(FLOW_BUILD)
set reports $build/scan

read_db $build/place/julgoldite_ddc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# the port a clock pin is fed from in functional mode, through clock gates and the clock muxes' functional input
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# flops sorted by one coordinate, 0 for x and 1 for y
proc sorted_by {flops axis {order -increasing}} {
  set keyed [lmap flop $flops { list [lindex [scan_centre $flop] $axis] [$flop getName] $flop }]
  return [lmap entry [lsort $order -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
}

# scan flops by clock domain; the reset synchronizers are plain flops and stay out
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
  puts "scan: [llength $flops] flops on $domain"
}

# the largest domain fills every chain, and each other domain is walked inside a chain of its own
set filler_domain ""
dict for {domain flops} $domains {
  if {$filler_domain eq "" || [llength $flops] > [llength [dict get $domains $filler_domain]]} {
    set filler_domain $domain
  }
}
set lanes [lsort [lsearch -all -inline [dict keys $domains] lane_clk_*]]
set others [lsearch -all -inline -not -exact [dict keys $domains] $filler_domain]
if {[llength $others] > $chain_count} {
  error "scan: [llength $others] small domains for $chain_count chains"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chain_size $chain [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# chains 0 to 3 take the lanes, west of the core flops and split north to south in lane order;
# the next chain takes ctrl_clk with the north of the rest, and the last ones split the rest north to south
set filler [sorted_by [dict get $domains $filler_domain] 0]
set west_count 0
foreach lane $lanes {
  incr west_count [expr {[dict get $chain_size [lsearch $lanes $lane]] - [llength [dict get $domains $lane]]}]
}
set west [sorted_by [lrange $filler 0 [expr {$west_count - 1}]] 1 -decreasing]
set east [sorted_by [lrange $filler $west_count end] 1 -decreasing]
set chain 0
set chain_domains {}
foreach head [concat $lanes [lsearch -all -inline -not -regexp $others {^lane_clk_}]] {
  set share [expr {[dict get $chain_size $chain] - [llength [dict get $domains $head]]}]
  if {$share < 1} {
    error "scan: $head does not fit a chain"
  }
  if {$head in $lanes} {
    dict set segments $chain [list [dict get $domains $head] [lrange $west 0 [expr {$share - 1}]]]
    set west [lrange $west $share end]
  } else {
    dict set segments $chain [list [dict get $domains $head] [lrange $east 0 [expr {$share - 1}]]]
    set east [lrange $east $share end]
  }
  dict set chain_domains $chain [list $filler_domain $head $filler_domain]
  incr chain
}
for {} {$chain < $chain_count} {incr chain} {
  set share [dict get $chain_size $chain]
  dict set segments $chain [list [lrange $east 0 [expr {$share - 1}]]]
  dict set chain_domains $chain [list $filler_domain]
  set east [lrange $east $share end]
}
if {[llength $west] || [llength $east]} {
  error "scan: [expr {[llength $west] + [llength $east]}] flops left out of the chains"
}

# order within a segment: rows of strips, each strip walked east and the next west
set strip_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops} {
  global strip_height
  set bottom [lindex [scan_centre [lindex [sorted_by $flops 1] 0]] 1]
  set keyed {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    set strip [expr {($y - $bottom) / $strip_height}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] [$flop getName] $flop]
  }
  set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 3 }]
}

# a walk ends nearest the point given
proc oriented {flops toward} {
  if {[scan_distance [scan_centre [lindex $flops 0]] $toward] < [scan_distance [scan_centre [lindex $flops end]] $toward]} {
    return [lreverse $flops]
  }
  return $flops
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {flops} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [scan_centre $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# no segment ends on a synchronizer's first stage, so the last flop is taken from the rest
proc last_usable {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $flops $index] getName]]} {
      return $index
    }
  }
  error "scan: a segment holds only synchronizer stages"
}

# the latch is open while its clock is low, so the flop after it samples the value launched a half period earlier
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
proc lockup {launching data into} {
  global block lockup_master
  set name "scan_lockup_[clock_source [$launching findITerm CLK]]_to_$into"
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [$launching getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  # a net of the latch's own name would clash with it in a Verilog netlist
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $latch
}

# scan_in and scan_out are timed on the filling domain's clock, so a chain starts and ends in it; a smaller
# domain is walked in the middle, entered and left through a lockup latch, next to the nearest filling flop
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lreverse [dict get $segments $chain]] filling visiting
  set filling [oriented [serpentine $filling] [pin_centre "scan_out\[$chain\]"]]
  set last [last_usable $filling]
  set filling [concat [lreplace $filling $last $last] [list [lindex $filling $last]]]
  set walk {}
  if {[llength $visiting]} {
    set target [mean_centre $visiting]
    # a lockup latch follows the split flop and the visiting walk's last flop, so neither is a first stage
    set split ""
    for {set index 0} {$index < [llength $filling] - 1} {incr index} {
      if {[string match *sync_stage1* [[lindex $filling $index] getName]]} continue
      if {$split eq "" || [scan_distance [scan_centre [lindex $filling $index]] $target] < [scan_distance [scan_centre [lindex $filling $split]] $target]} {
        set split $index
      }
    }
    set visiting [lreverse [oriented [serpentine $visiting] [scan_centre [lindex $filling $split]]]]
    set last [last_usable $visiting]
    set visiting [concat [lreplace $visiting $last $last] [list [lindex $visiting $last]]]
    lappend walk [lrange $filling 0 $split] $visiting [lrange $filling [expr {$split + 1}] end]
  } else {
    lappend walk $filling
  }

  # stitch from scan_in, QN to SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wire 0
  set position [pin_centre "scan_in\[$chain\]"]
  set lockups {}
  foreach flops $walk {
    if {$length} {
      set latch [lockup $launching $previous [clock_source [[lindex $flops 0] findITerm CLK]]]
      set previous [[$latch findITerm Q] getNet]
      lappend lockups [$latch getName]
    }
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr wire [scan_distance $position [scan_centre $flop]]
      set position [scan_centre $flop]
      incr length
    }
    set launching [lindex $flops end]
  }
  incr wire [scan_distance $position [pin_centre "scan_out\[$chain\]"]]

  # scan_out: the port buffer that the tie cell fed now takes the chain's end
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [[$port_net getFirstOutput] getInst]
  set port_input [$port_buffer findITerm A]
  set tie_net [$port_input getNet]
  $port_input disconnect
  $port_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }

  lappend report_lines [format "%-5d %-6d %-30s %8.1f  %s" $chain $length [join [dict get $chain_domains $chain] ,] \
    [expr {$wire / double($dbu)}] [expr {[llength $lockups] ? [join $lockups ", "] : "-"}]]
}
# scan_in: a buffer at the point of the core nearest each port takes the chain's long first wire
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [$port getBBox]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
}
global_connect

# each chain traced back from its scan_out port to its scan_in port
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set net [[$port_buffer findITerm A] getNet]
  set length 0
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set net [[$inst findITerm SI] getNet]
      incr length
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes through $master [$inst getName]"
    }
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]" || $length != [dict get $chain_size $chain]} {
    error "scan: chain $chain traces back to [[lindex [$net getBTerms] 0] getName] over $length flops"
  }
  incr traced $length
}
if {$traced != $flop_count} {
  error "scan: the chains hold $traced of $flop_count scan flops"
}

# legal sites for the latches
detailed_placement
check_placement -verbose

file mkdir $reports
set report [open $reports/chains.txt w]
puts $report [format "%-5s %-6s %-30s %8s  %s" chain flops domains "wire um" "lockup latches"]
foreach line $report_lines {
  puts $report $line
}
close $report
puts [exec cat $reports/chains.txt]

write_db $build/scan/julgoldite_ddc.odb

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/groups.tcl
set build $::env(FLOW_BUILD)
set reports $build/cts
file mkdir $reports

read_db $build/scan/julgoldite_ddc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_kit_timing
read_stage_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
# the HB delay cells, which the platform's *xp* pattern bars, give hold repair several times a BUFx2's
# delay for its area, so fewer cells crowd the memories' pin edges
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# a buffer on a port's net, at the point of the core nearest the pin
proc buffer_at_pin {bterm cell buffer_name net_name} {
  global block dbu
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $cell -location [list $x $y] \
    -buffer_name $buffer_name -net_name $net_name
}

# clock gates: the registers behind a gate can be spread over 100 um, and the gate's own subtree then set
# the insertion delay of the whole tree. Each gate drives one compact group of its registers from the
# group's centre, a copy of the gate is added for every further group, and all are ICGx2 in SLVT.
set gate_group_size 24
set gate_group_span 25
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

# A memory's clock gate drives that memory's one clock pin. It is not copied, it sits at the pin, and it
# is hung on the register tree after the tree is built, as the ungated pins' buffers are. It is an
# ICGx8DC, as fast into the 25 fF pin as those BUFx12s: an ICGx4 took 97 ps with a 76 ps slew at SS there.
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set memory_gates {}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0 0] getInst] getMaster] isBlock]} {
    lassign [lindex $sinks 0] iterm x y
    $gate swapMaster $memory_gate_master
    $gate setLocation [expr {round($x) - [$memory_gate_master getWidth] / 2}] \
      [expr {round($y) - [$memory_gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend memory_gates $gate
    continue
  }
  set index 0
  foreach group [compact_groups $sinks $gate_group_size $gate_group_span] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr gate_copies
    }
    $copy swapMaster $gate_master
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] clock gates, [llength $memory_gates] of them at a memory's clock pin, $gate_copies copies added"
detailed_placement
estimate_parasitics -placement

# the tree builder would give the macros a tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off and hung on the register tree afterwards; where a memory gate
# drives the pin, the gate's clock input is taken off instead, and the gate hung in the buffer's place.
# Each entry: the macro's pin, the pin taken off, and the net that it was on.
set macro_clocks {}
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      set hung $iterm
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $memory_gates [$driver getInst]] >= 0} {
        set hung [[$driver getInst] findITerm CLK]
      }
      lappend macro_clocks [list $iterm $hung [$hung getNet]]
    }
  }
}
set gated_pins 0
foreach entry $macro_clocks {
  if {[lindex $entry 0] ne [lindex $entry 1]} {
    incr gated_pins
  }
}
if {$gated_pins != [llength $memory_gates]} {
  error "cts: [llength $memory_gates] memory gates, but $gated_pins macro clock pins behind one"
}
foreach entry $macro_clocks {
  [lindex $entry 1] disconnect
}

# clock muxes: in shift their test inputs take core_clk from the port, so they leave the core_clk tree, whose
# builder would hang them on a leaf behind delay buffers, and get a feed of their own after it
set core_clk_net [[$block findBTerm core_clk] getNet]
set clock_muxes {}
foreach iterm [$core_clk_net getITerms] {
  if {[string match AO22* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "B1"} {
    lappend clock_muxes [$iterm getInst]
  }
}
if {[llength $clock_muxes] != 5} {
  error "cts: [llength $clock_muxes] clock muxes take core_clk, the design has five"
}
foreach mux $clock_muxes {
  [$mux findITerm B1] disconnect
}

# trees on M5's resistance, built from large SLVT buffers; the clock gates get a tree of their own, whose
# default groups of four gates over any distance made it two levels deeper than the register tree.
# Each gated net, most of them 4 to 16 registers, gets a root and two branch buffers of the root and
# tree type: with BUFx24 there, 1,632 of them packed the output-stream and hop-correction banks to 92%
# of their rows (run 015's record); BUFx12, the leaf buffer, serves those nets at half the area.
# The tree builder's double-spacing rule is left off (-apply_ndr none): in run 017 it covered 1,403
# clock nets, 2% of the nets, which took part in 11% of the router's violations after two iterations,
# over the densest banks; at global route without it, setup and hold stayed within 0.5 ps (run 018)
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -tree_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -macro_clustering_size 12 -macro_clustering_max_diameter 30 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
report_cts -out_file $reports/tree.txt

# The tree builder keeps its upper buffers on the points of its H-tree, even where all of a buffer's
# loads lie to one side: in run 035 the buffer of the south-west corner's 13 leaves sat 63 um east of
# them, and its registers arrived 40 ps after the rest. A tree buffer more than 35 um from the centre
# of its loads is moved to that centre.
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} continue
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 35 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr moved_buffers
  }
}
puts "cts: $moved_buffers tree buffers moved to the centre of their loads"

# The tree builder can put a few far registers on a leaf whose other loads lie elsewhere: with ctrl_clk's
# 98 sinks, the two ctrl reset synchronizer stages hung 93 um from their leaf buffer and had a 64.8 ps
# clock slew at TT after routing (run 044, limit 60 ps). Registers more than 40 um from their leaf
# buffer get a buffer of their own at their centre, a sibling of that leaf buffer.
set far_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set far_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [$inst getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 40 * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set xs [lmap iterm $far { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $far { lindex [$iterm getAvgXY] 2 }]
  set buffer [odb::dbInst_create $block $far_master clkbuf_far_$far_buffers]
  set output [odb::dbNet_create $block clknet_far_$far_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  foreach iterm $far {
    $iterm connect $output
  }
  puts "cts: [llength $far] registers of [$inst getName] more than 40 um away moved to [$output getName]"
  incr far_buffers
}
puts "cts: $far_buffers buffers for far registers"

# each macro clock pin gets a buffer of its own beside it, a sibling of the leaf buffer of its own tree
# that is nearest. A register file's clock pin is 25 fF, as much as 50 flops: hung on that leaf directly,
# bank 0's two pins and 17 um of wire gave its 13 flops a slew of 64.7 ps at TT after routing (run 014,
# limit 60 ps).
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [[lindex [lmap output [$inst getITerms] { if {![$output isOutputSignal]} continue; set output }] 0] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set macro_buffers {}
set hung_gates 0
foreach entry $macro_clocks {
  lassign $entry iterm hung net
  lassign [$hung getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $net] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
    set parent [[$leaf_buffer findITerm A] getNet]
  } else {
    set parent $best
  }
  if {$hung ne $iterm} {
    $hung connect $parent
    incr hung_gates
    puts [format "cts: %s/%s behind the gate %s on %s, beside %s's buffer, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$hung getInst] getName] [$parent getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
    continue
  }
  set key [list [[$iterm getInst] getName] [$parent getName]]
  if {![dict exists $macro_buffers $key]} {
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    set output [odb::dbNet_create $block clknet_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key $output
  }
  $iterm connect [dict get $macro_buffers $key]
  puts [format "cts: %s/%s on %s, beside %s's buffer, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[dict get $macro_buffers $key] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

puts "cts: $hung_gates memory gates hung on the register tree, [dict size $macro_buffers] memory clock buffers"

# a clock port's driver would otherwise pull the wire to the root buffers, so each port drives one
# large buffer beside its pin instead
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    buffer_at_pin $port BUFx24_ASAP7_75t_L clock_root_[$port getName] [$port getName]_root
  }
}

# scan_clk feeds: repeaters every 40 um from the core_clk root to each clock mux's test input, first along x
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set root_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y
set feed_nets {}
foreach mux $clock_muxes {
  set index [llength $feed_nets]
  lassign [$mux getLocation] mux_x mux_y
  set span_x [expr {abs($mux_x - $root_x)}]
  set length [expr {$span_x + abs($mux_y - $root_y)}]
  set count [expr {max(1, int(ceil($length / (40.0 * $dbu))))}]
  set net $root_net
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count)}]
    if {$along <= $span_x} {
      set x [expr {$root_x + ($mux_x > $root_x ? 1 : -1) * $along}]
      set y $root_y
    } else {
      set x $mux_x
      set y [expr {$root_y + ($mux_y > $root_y ? 1 : -1) * ($along - $span_x)}]
    }
    set repeater [odb::dbInst_create $block $repeater_master scan_clk_feed_${index}_$step]
    set output [odb::dbNet_create $block scan_clk_feed_${index}_${step}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    set net $output
  }
  [$mux findITerm B1] connect $net
  lappend feed_nets $net
  puts [format "cts: scan_clk feed %d to %s, %.1f um, %d repeaters" $index [$mux getName] [expr {$length / double($dbu)}] $count]
}
global_connect
detailed_placement
estimate_parasitics -placement

# scan paths kept inside leaf clock nets, ahead of hold repair
source $::env(FLOW_DIR)/scan_order.tcl
order_chains_by_leaf $block 8

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# ctrl_clk is core_clk divided by two and timed with it, so buffers ahead of its mux delay it to core_clk's
# mean arrival at the slow corner
proc mean_latency {clock} {
  set pins [dict get [register_latencies] $clock]
  return [mean [dict values [dict map {pin corners} $pins { dict get $corners slow }]]]
}
set port_buffer [[lindex [[[$block findBTerm ctrl_clk] getNet] getITerms] 0] getInst]
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
  if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
    set ctrl_mux [$iterm getInst]
  }
}
# on the functional input, so that the scan_clk feed on the test input is balanced apart
set ctrl_root [[$ctrl_mux findITerm A1] getNet]
lassign [$ctrl_mux getLocation] mux_x mux_y
set delay_buffers 0
while {[mean_latency ctrl_clk] < [mean_latency core_clk] - 15} {
  insert_buffer -net [get_nets [$ctrl_root getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
    -buffer_name ctrl_clk_delay_$delay_buffers -net_name ctrl_clk_delayed_$delay_buffers
  estimate_parasitics -placement
  incr delay_buffers
}
puts "cts: $delay_buffers delay buffers ahead of the ctrl_clk mux"

# registers by functional clock and the mux of each, for the balance of the scan_clk feeds in shift
set domains [dict map {clock pins} [register_latencies] { dict keys $pins }]
set feeds {}
foreach mux $clock_muxes {
  set clock [dict keys [::clock_arrival::at_vertex [lindex [[get_pins [$mux getName]/A1] vertices] 0] rise 1]]
  dict set feeds $clock [$mux getName]
}
set file [open $reports/shift_domains.tcl w]
puts $file [list set shift_domains $domains]
puts $file [list set shift_feeds $feeds]
close $file

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_clock_table [clock_table] $reports/clocks_before_repair.txt
write_db $build/cts/julgoldite_ddc.tree.odb

# the reference registers picked again on the finished tree
read_stage_constraints
# setup at the slow corner, then hold at the fast one with a margin for routing and for flat timing
# at the top, which reads hold inside a block 4 to 6 ps worse
set hold_margin 16
repair_design -verbose
repair_timing -setup -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement

# legalizing the hold cells moves their neighbours, which can undo the setup repair, so setup is
# repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -max_iterations 300 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_stage_constraints
write_clock_table [clock_table] $reports/clocks.txt
report_stage_timing $reports
write_setup_critical_nets $reports/setup_critical_nets.txt
write_db $build/cts/julgoldite_ddc.func.odb

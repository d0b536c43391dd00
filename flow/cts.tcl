source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/clocks.tcl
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

# electrical repair before the tree: a tie cell beside each constant pin, a buffer behind each input
# port and buffer trees on long and wide nets
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement

# repair_design skips nets held by case analysis, so scan_en (11,474 loads) and test_mode are freed while
# their trees are built
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
read_stage_constraints
detailed_placement

# the tree builder would give the macros a tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off and hung on the register tree afterwards
set macro_clocks {}
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend macro_clocks [list $iterm [$iterm getNet]]
    }
  }
}
foreach entry $macro_clocks {
  [lindex $entry 0] disconnect
}

# trees on M5's resistance, built from large buffers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
report_cts -out_file $reports/tree.txt

# each macro clock pin joins the leaf net of its own tree whose buffer is nearest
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

foreach entry $macro_clocks {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $net] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# a clock port's driver would otherwise pull the wire to the root buffers, so each port drives one
# large buffer beside its pin instead
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set net [$port getNet]
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx24_ASAP7_75t_L -location [list $x $y] \
      -buffer_name clock_root_[$port getName] -net_name [$port getName]_root
  }
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# ctrl_clk is core_clk divided by two and timed with it, so buffers at the root of its tree, after its
# mux, delay it to core_clk's mean arrival at the slow corner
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
set ctrl_root [[$ctrl_mux findITerm Y] getNet]
lassign [$ctrl_mux getLocation] mux_x mux_y
set delay_buffers 0
while {[mean_latency ctrl_clk] < [mean_latency core_clk] - 15} {
  insert_buffer -net [get_nets [$ctrl_root getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
    -buffer_name ctrl_clk_delay_$delay_buffers -net_name ctrl_clk_delayed_$delay_buffers
  estimate_parasitics -placement
  incr delay_buffers
}
puts "cts: $delay_buffers delay buffers at the root of ctrl_clk"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_clock_table [clock_table] $reports/clocks_before_repair.txt
write_db $build/cts/julgoldite_ddc.tree.odb

# setup at the slow corner, then hold at the fast one with a margin for routing
set hold_margin 10
repair_design -verbose
repair_timing -setup -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clock_table [clock_table] $reports/clocks.txt
report_stage_timing $reports
write_db $build/cts/julgoldite_ddc.odb

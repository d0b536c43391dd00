source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set build $::env(FLOW_BUILD)
set reports $build/cts/shift
file mkdir $reports

# hold in scan shift, after the functional repair of the tree stage; the functional mode is timed again at
# global route, whose repair also sees these buffers
read_db $build/cts/julgoldite_ddc.func.odb
read_kit_timing
set ::clock_tree_built 1
# the shift constraints as sign-off reads them: scan_en held at its loads but the clock gates' test
# enables, so that the registers and memories behind the gates have scan_clk
read_stage_constraints [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
# the HB delay cells, which the platform's *xp* pattern bars, give hold repair several times a BUFx2's
# delay for its area, so fewer cells crowd the memories' pin edges
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
estimate_parasitics -placement
source $::env(FLOW_DIR)/clocks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every register is on scan_clk here; each mux's domain is brought to core_clk's domain by delay buffers on
# the mux's feed, at the slow corner
source $build/cts/shift_domains.tcl
proc domain_latency {clock} {
  global shift_domains
  set latencies [dict get [register_latencies] scan_clk]
  return [mean [lmap pin [dict get $shift_domains $clock] { dict get $latencies $pin slow }]]
}
set target [domain_latency core_clk]
dict for {clock mux_name} $shift_feeds {
  set mux [$block findInst $mux_name]
  set feed [[$mux findITerm B1] getNet]
  lassign [$mux getLocation] mux_x mux_y
  set delay_buffers 0
  while {[set latency [domain_latency $clock]] < $target - 15} {
    insert_buffer -net [get_nets [$feed getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
      -buffer_name scan_clk_delay_${clock}_$delay_buffers -net_name scan_clk_delayed_${clock}_$delay_buffers
    estimate_parasitics -placement
    incr delay_buffers
  }
  puts [format "shift_hold: %s registers at %.1f ps in shift, core_clk's at %.1f ps, %d delay buffers" \
    $clock $latency $target $delay_buffers]
}
detailed_placement
estimate_parasitics -placement
# the reference registers picked again with the delayed feeds
read_stage_constraints [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
write_clock_table [clock_table] $reports/clocks.txt
puts [format "shift_hold: hold WNS %.1f ps, TNS %.1f ps (fast)" [sta::worst_slack -min -corner fast] \
  [sta::total_negative_slack -min -corner fast]]

# scan paths stay inside leaf nets, and the ECO stage repairs what routing leaves
guard_setup_critical_nets $build/cts/setup_critical_nets.txt 1
repair_timing -hold -hold_margin 10 -verbose
guard_setup_critical_nets $build/cts/setup_critical_nets.txt 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_stage_constraints [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
report_stage_timing $reports
write_db $build/cts/julgoldite_ddc.odb

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set build $::env(FLOW_BUILD)
set mode $::env(ECO_MODE)
set reports $build/eco/$mode
file mkdir $reports/before $reports/after

# one round a mode on the routed database: func repairs setup and hold, scan_shift repairs hold
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_kit_timing
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
# the HB delay cells, which the platform's *xp* pattern bars, give hold repair several times a BUFx2's
# delay for its area, so fewer cells crowd the memories' pin edges
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# the input's parasitics come from a session of its own, since the extraction rewrites the wires in
# memory and this session may write the database
exec env FLOW_DB=$::env(ECO_INPUT) SPEF_OUT=$reports/before.spef openroad -exit -no_init -no_splash \
  -threads [sta::thread_count] $::env(FLOW_DIR)/extract_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $reports/before.spef
}
# the constraints are read once the extracted parasitics are in, so that at_mean_arrival picks its
# reference registers from the routed clock arrivals, as sign-off does. Read before them, it picked
# other registers, and the shift round read hold at FF as 10.6 ps where sign-off read 5.4 ps on the
# AXI4-Lite inputs (run 023).
if {$mode eq "func"} {
  read_stage_constraints
} else {
  read_sdc [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
  # as in the tree stage, scan_en is left free so that gated registers are timed
  unset_case_analysis [get_ports scan_en]
}
report_stage_timing $reports/before
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
# hold is kept 10 ps clear for flat timing at the top
set hold_target 10
# routing can lengthen a net past the slew limit that the global routes met: a scan connection in run
# 023 reached 329.6 ps at the SI pin of u_link.u_sample_path.take_held against 320 ps
set slew_violations [sta::max_slew_violation_count]
if {($mode ne "func" || $setup >= 0) && $hold >= $hold_target && $slew_violations == 0} {
  puts "eco: $mode met, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, no slew violation; nothing changed"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  # the copy keeps the input's date, which would leave the stage older than its inputs for make
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  exit
}

# cells as they stand, so that only new and changed ones are moved and rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$slew_violations > 0} {
  puts "eco: $mode has $slew_violations pins over their slew limit"
  repair_design -verbose
}
if {$mode eq "func" && $setup < 0} {
  repair_timing -setup -max_iterations 100 -verbose
}
if {$hold < $hold_target} {
  repair_timing -hold -hold_margin [expr {$hold_target + 2}] -verbose
}

# new and resized cells find legal sites around the others, which stay put
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or changed, [dict size $nets] nets rerouted"
global_connect
global_route -end_incremental
# DROUTE_END_ITER bounds this routing as it bounds the routing stage
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$end_iteration

# written before the extraction, which rewrites the wires in memory
write_db $::env(ECO_OUTPUT)
extracted_parasitics $reports/after.spef
report_stage_timing $reports/after

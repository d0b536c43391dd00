source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set build $::env(FLOW_BUILD)
set reports $build/route
file mkdir $reports/global $reports/repaired

read_db $build/cts/julgoldite_ddc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_kit_timing
set ::clock_tree_built 1
read_stage_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}

# global route; the floorplan's obstructions keep the router off the reserved M7 tracks
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/global

# repair on the global routes' parasitics, then the moved cells are routed again
set hold_margin 10
repair_design -verbose
repair_timing -setup -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing $reports/repaired
write_db $build/route/julgoldite_ddc.global.odb

detailed_route -output_drc $reports/drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check is kept only to show that it finds nothing
check_antennas -report_file $reports/antennas.txt

# no wire or via on a reserved track: every M7 point of the routed nets in the DEF is held to the top's grid
write_def $reports/routed.def
set track_pitch [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set first_track [expr {round($reserved_offset * $dbu)}]
set on_reserved 0
set in_nets 0
set def [open $reports/routed.def]
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line] || [string match "SPECIALNETS *" $line]} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {!$in_nets || ![regexp "\\m$reserved_layer \\( (\\d+) " $line -> x]} continue
  if {($x - $first_track) % $track_pitch == 0} {
    incr on_reserved
  }
}
close $def
puts "route: $on_reserved routed $reserved_layer shapes on the reserved tracks"
if {$on_reserved} {
  error "route: wires on the top's $reserved_layer tracks"
}

write_db $build/route/julgoldite_ddc.odb

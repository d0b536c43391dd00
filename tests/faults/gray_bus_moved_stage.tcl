# deliberate layout fault: the first write-pointer stage of lane 0, bit 0, moved to the core's far corner
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build/groute/julgoldite_ddc.odb"}]

read_db $database
set block [ord::get_db_block]
set stage [$block findInst {u_link.g_lane\[0\].u_eb.u_write_pointer_sync.sync_stage1\[0\]$_DFF_P_}]
if {$stage eq "NULL"} {
  error "gray_bus_moved_stage: no first stage of lane 0's write pointer in $database"
}

# the moved net is routed again from the saved global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

set core [$block getCoreArea]
$stage setPlacementStatus PLACED
$stage setLocation [expr {[$core xMax] - 20 * [$block getDbUnitsPerMicron]}] [$core yMin]
detailed_placement
global_route -end_incremental

lassign [$stage getLocation] x y
puts [format "gray_bus_moved_stage: %s at (%.1f, %.1f) um" [$stage getName] \
  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
file mkdir $build/faults
write_db $build/faults/gray_bus_moved.odb

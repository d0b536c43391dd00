source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set build $::env(FLOW_BUILD)
set reports $build/groute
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
# the HB delay cells, which the platform's *xp* pattern bars, give hold repair several times a BUFx2's
# delay for its area, so fewer cells crowd the memories' pin edges
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global route; the floorplan's obstructions keep the router off the reserved M7 tracks
# M2 and M3 carry the cells' pin access, so the global router leaves them more room and lifts the
# longer wires to M4 and above
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# the reference registers picked again on the global routes' parasitics
read_stage_constraints
report_stage_timing $reports/global

# repair on the global routes' parasitics, then the moved cells are routed again
# routing took 5 ps from the global routes' hold slack in release 1.0, and sign-off must keep 10 ps
set hold_margin 16
# repair_design skips nets held by case analysis, so scan_en and test_mode are freed for it, as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_stage_constraints

# the moved cells' new routes can undo the setup repair, so setup and hold are repaired once more on
# the routes of the legal placement
repair_timing -setup -max_iterations 300 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
read_stage_constraints
report_stage_timing $reports/repaired
write_db $build/groute/julgoldite_ddc.odb


source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/route
file mkdir $reports

# the global routes saved with the database guide the detailed router
read_db $build/groute/julgoldite_ddc.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DROUTE_END_ITER, when set, stops the router after that iteration, violations or not
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$end_iteration

# ASAP7's technology LEF has no antenna rules, so the check is kept only to show that it finds nothing
check_antennas -report_file $reports/antennas.txt

# saved under another name until the floorplan check, which also finds wires on the reserved M7
# tracks, passes on it
write_db $build/route/julgoldite_ddc.unchecked.odb

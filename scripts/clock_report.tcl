source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/clocks.tcl
set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build/final/julgoldite_ddc.odb"}]
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "[file rootname $database].clocks.txt"}]

# limits of the specification, in ps
set insertion_limit 350
set skew_limit 80
set port_limit 30

read_db $database
read_kit_timing
set ::clock_tree_built 1
read_stage_constraints
source $platform/setRC.tcl

# extracted once routed, else estimated from the global routes or the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extracted_parasitics [file rootname $output].spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set rows [clock_table]
write_clock_table $rows $output

set failures 0
foreach row $rows {
  lassign $row clock corner sinks average largest skew worst
  foreach {figure value limit} [list insertion $largest $insertion_limit skew $skew $skew_limit "port register spread" $worst $port_limit] {
    if {$value > $limit} {
      puts [format "clock_report: FAIL %s %s %s %.1f ps, the limit is %d ps" $clock $corner $figure $value $limit]
      incr failures
    }
  }
}
if {$failures} {
  exit 1
}
puts "clock_report: PASS $database"

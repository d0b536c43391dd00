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

if {[catch {read_db $database} message]} {
  puts "clock_report: FAIL $database can't be read: $message"
  exit 1
}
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
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set rows [clock_table]
write_clock_table $rows $output

# every clock of the constraints needs registers on a built tree, at both corners
set failures 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set corners [lmap row $rows { if {[lindex $row 0] ne $name} continue; lindex $row 1 }]
  if {[lsort $corners] ne {fast slow}} {
    puts "clock_report: FAIL $name has no register arrivals at both corners"
    incr failures
  }
}

foreach row $rows {
  lassign $row clock corner sinks average largest skew worst
  puts [format "clock_report: %-10s %-4s insertion %5.1f ps, skew %5.1f ps (registers and memory clock pins), port registers within %4.1f ps of the mean" \
    $clock $corner $largest $skew $worst]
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

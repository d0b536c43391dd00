# worst setup at SS and hold at FF of each port group on a database, read as a stage reads it (both corners
# in one session) or as sign-off reads it (PORT_CORNERS = slow or fast alone); a report for the run records
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set corners [expr {[info exists ::env(PORT_CORNERS)] ? $::env(PORT_CORNERS) : "slow fast"}]
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]

if {[catch {read_db $::env(FLOW_DB)} message]} {
  puts "port_groups: FAIL $::env(FLOW_DB) can't be read: $message"
  exit 1
}
read_kit_timing $corners
set ::clock_tree_built 1
read_stage_constraints

# extracted parasitics where a SPEF is given, else the placement's estimate
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_stage_constraints
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

puts "port_groups: $::env(FLOW_DB), corners $corners, [expr {$spef eq "" ? "placement estimate" : $spef}]"
puts [port_group_figures]
puts [budget_references]

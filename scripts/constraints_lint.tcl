# Constraints lint of one mode on a placed or later database: no constraint that matches nothing, no
# unconstrained endpoint, and a clock edge at every register clock pin and every memory clock pin.
# FLOW_DB is the database, LINT_SDC the mode's constraints, read one corner (slow) in the session.
# Prints one summary line and each failure; ends with status 1 on a failure.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl
set sdc $::env(LINT_SDC)
set name [file tail $sdc]

proc fail {message} {
  global name
  puts "constraints_lint $name: FAIL $message"
  incr ::failures
}
set failures 0

if {[catch {read_db $::env(FLOW_DB)} message]} {
  puts "constraints_lint $name: FAIL $::env(FLOW_DB) can't be read: $message"
  exit 1
}
read_kit_timing slow
if {[info exists ::env(LINT_TREE_BUILT)] && $::env(LINT_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# a query that matches nothing, or any error while reading
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$status} {
  puts "constraints_lint $name: FAIL the constraints stop with: $message"
  exit 1
}
foreach line [split $sdc_messages \n] {
  if {[regexp -nocase {warning.*(not found|no valid objects)} $line]} {
    fail "a constraint matches nothing: $line"
  }
}

# endpoints without a constraint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  fail "unconstrained endpoints:\n$unconstrained"
}

# a clock edge at each register's active edge and at each memory clock pin; the macros are the memories
proc clocks_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active [::clock_arrival::active_edge $vertex]
  set clocks {}
  foreach edge [expr {$active eq "" ? {rise fall} : [list $active]}] {
    dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
      lappend clocks [lindex $key 0]
    }
  }
  return [lsort -unique $clocks]
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend clock_pins [list register $pin]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells -quiet [string map {\\ {}} [$inst getName]]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend clock_pins [list memory $pin]
    }
  }
}
set counts {register 0 memory 0}
set unclocked {register {} memory {}}
set by_clock {}
foreach entry $clock_pins {
  lassign $entry kind pin
  dict incr counts $kind
  set clocks [clocks_at $pin]
  if {![llength $clocks]} {
    dict lappend unclocked $kind [get_full_name $pin]
  }
  foreach clock $clocks {
    dict incr by_clock "$kind $clock"
  }
}
set summary [format "%d register clock pins, %d without a clock; %d memory clock pins, %d without a clock" \
  [dict get $counts register] [llength [dict get $unclocked register]] \
  [dict get $counts memory] [llength [dict get $unclocked memory]]]
puts "constraints_lint $name: $summary"
foreach key [lsort [dict keys $by_clock]] {
  puts "constraints_lint $name: [dict get $by_clock $key] $key clock pins"
}
# every clock of the mode reaches some register or memory, so that a clock mux held the wrong way fails
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  if {![dict exists $by_clock "register $clock_name"] && ![dict exists $by_clock "memory $clock_name"]} {
    fail "$clock_name reaches no register or memory clock pin"
  }
}
if {![dict get $counts memory]} {
  fail "no memory clock pin found, so the memories were not checked"
}
foreach kind {register memory} {
  set pins [dict get $unclocked $kind]
  if {[llength $pins]} {
    fail "[llength $pins] $kind clock pins have no clock, among them [join [lrange [lsort $pins] 0 9] {, }]"
  }
}
if {$failures} {
  exit 1
}
puts "constraints_lint $name: pass"

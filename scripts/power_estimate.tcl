# Power of a placed or globally routed database at TT with the workload's activity (POWER_ACTIVITY, the
# activity file of a sign-off power run on the same netlist), on placement parasitics; an estimate for
# judging a layout before detailed routing, which sign-off's power run cannot take. The memories'
# assumed power is added from the locked limits. Fails when fewer than 95% of the pins are annotated.
source $::env(FLOW_DIR)/kit.tcl
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
source $platform/setRC.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# annotated share of the pins
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "power_estimate: %d of %d pins annotated (%.1f%%)" $annotated $pins $share]

# cells and memories, then the assumed memory power
set cells 0.0
set memories {}
foreach inst [sta::network_leaf_instances] {
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set cells [expr {$cells + $total}]
  set cell [get_property $inst ref_name]
  if {[string match fake* $cell]} {
    dict set memories [get_full_name $inst] [list $cell $total]
  }
}
set assumed 0.0
set limits [open $::env(POWER_LIMITS)]
set section ""
while {[gets $limits line] >= 0} {
  if {[regexp {^\[(.*)\]} $line -> section]} continue
  if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> macro milliwatts]} {
    dict set macro_mw $macro $milliwatts
  }
}
close $limits
dict for {name entry} $memories {
  lassign $entry cell total
  set assumed [expr {$assumed + [dict get $macro_mw $cell]}]
  puts [format "power_estimate: %-50s %-20s %6.3f mW" [string map {\\ {}} $name] $cell [expr {$total * 1e3}]]
}
puts [format "power_estimate: cells and memories %.2f mW, assumed memory power %.2f mW, total %.2f mW" \
  [expr {$cells * 1e3}] $assumed [expr {$cells * 1e3 + $assumed}]]
if {$share < 95.0} {
  puts "power_estimate: FAIL only [format %.1f $share]% of the pins have the workload's activity"
  exit 1
}

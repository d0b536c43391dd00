# deliberate test bug: lane 0's elastic buffer pulled 5 um off the west edge and sysref moved to the north edge
set build $::env(FLOW_BUILD)
read_db $build/place/julgoldite_ddc.odb
set block [ord::get_db_block]

set northmost ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  if {$northmost eq "" || [lindex [$inst getLocation] 1] > [lindex [$northmost getLocation] 1]} {
    set northmost $inst
  }
}
lassign [$northmost getLocation] x y
$northmost setPlacementStatus PLACED
$northmost setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
$northmost setPlacementStatus FIRM

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name sysref -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.4} -force_to_die_boundary -placed_status

file mkdir $build/faults
write_db $build/faults/misplaced.odb

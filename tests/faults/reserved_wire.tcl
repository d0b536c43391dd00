# a routed database with one new net whose wire runs on a reserved M7 track, for the floorplan check
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set core [$block getCoreArea]

# the reserved track nearest the core's middle
set track_pitch [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set first [expr {round($reserved_offset * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set x [expr {$first + (($middle - $first) / $track_pitch) * $track_pitch}]
set y0 [expr {[$core yMin] + 10 * $dbu}]
set y1 [expr {$y0 + 5 * $dbu}]

set net [odb::dbNet_create $block reserved_track_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts "fault: net reserved_track_intruder on $reserved_layer at x [expr {$x / double($dbu)}] um"
write_db $::env(FAULT_DB)

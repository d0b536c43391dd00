# deliberate test bug: the die grown 6 um to the north, so it is no longer 1.3:1
set build $::env(FLOW_BUILD)
read_db $build/place/julgoldite_ddc.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 6 * [$block getDbUnitsPerMicron]}]]
file mkdir $build/faults
write_db $build/faults/tall_die.odb

# Local row use of a layout database: the core is cut into windows (20 x 15 um unless
# DENSITY_WINDOW gives "width height"), and in each the area of the standard cells, counted at their
# centres, is set against the area of the rows that lie in it. Prints the densest windows, with how
# many of their cells are hold delay cells (HB*) and buffers, and writes every window to
# DENSITY_REPORT (default: beside the database, .density.txt). A report, not a check: it fails only
# when it cannot read the database or finds no rows.
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign {20.0 15.0} window_w window_h
if {[info exists ::env(DENSITY_WINDOW)]} {
  lassign $::env(DENSITY_WINDOW) window_w window_h
}
set report [file rootname $::env(FLOW_DB)].density.txt
if {[info exists ::env(DENSITY_REPORT)]} {
  set report $::env(DENSITY_REPORT)
}
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set step_x [expr {round($window_w * $dbu)}]
set step_y [expr {round($window_h * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - $x0) / $step_x))}]
set lines [expr {int(ceil(double([$core yMax] - $y0) / $step_y))}]

# row area per window, split exactly at the window edges
array set row_area {}
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  for {set i 0} {$i < $columns} {incr i} {
    set wx0 [expr {$x0 + $i * $step_x}]
    set wx1 [expr {$wx0 + $step_x}]
    set dx [expr {min([$box xMax], $wx1) - max([$box xMin], $wx0)}]
    if {$dx <= 0} continue
    for {set j 0} {$j < $lines} {incr j} {
      set wy0 [expr {$y0 + $j * $step_y}]
      set wy1 [expr {$wy0 + $step_y}]
      set dy [expr {min([$box yMax], $wy1) - max([$box yMin], $wy0)}]
      if {$dy <= 0} continue
      set key $i,$j
      if {![info exists row_area($key)]} { set row_area($key) 0.0 }
      set row_area($key) [expr {$row_area($key) + double($dx) * $dy}]
    }
  }
}
if {$rows == 0} {
  error "row_density: no rows in $::env(FLOW_DB)"
}

array set cell_area {}
array set cells {}
array set hold_cells {}
array set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set i [expr {int(((([$box xMin] + [$box xMax]) / 2) - $x0) / $step_x)}]
  set j [expr {int(((([$box yMin] + [$box yMax]) / 2) - $y0) / $step_y)}]
  set key $i,$j
  foreach name {cell_area cells hold_cells buffers} {
    if {![info exists ${name}($key)]} { set ${name}($key) 0 }
  }
  set cell_area($key) [expr {$cell_area($key) + double([$box getDX]) * [$box getDY]}]
  incr cells($key)
  set master_name [$master getName]
  if {[string match HB* $master_name]} { incr hold_cells($key) }
  if {[string match BUF* $master_name]} { incr buffers($key) }
}

set table {}
set total_cells 0.0
set total_rows 0.0
foreach key [array names row_area] {
  if {$row_area($key) < 0.25 * $step_x * $step_y} continue
  set area [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
  set total_cells [expr {$total_cells + $area}]
  set total_rows [expr {$total_rows + $row_area($key)}]
  lassign [split $key ,] i j
  lappend table [list [expr {100.0 * $area / $row_area($key)}] \
    [expr {($x0 + $i * $step_x) / double($dbu)}] [expr {($y0 + $j * $step_y) / double($dbu)}] \
    [expr {$row_area($key) / double($dbu) / $dbu}] \
    [expr {[info exists cells($key)] ? $cells($key) : 0}] \
    [expr {[info exists hold_cells($key)] ? $hold_cells($key) : 0}] \
    [expr {[info exists buffers($key)] ? $buffers($key) : 0}]]
}
set table [lsort -real -decreasing -index 0 $table]

set out [open $report w]
puts $out "row use of $::env(FLOW_DB) in $window_w x $window_h um windows (at least a quarter rows)"
puts $out [format "overall %.1f%% of the row area in these windows" [expr {100.0 * $total_cells / $total_rows}]]
puts $out [format "%7s  %8s  %8s  %9s  %6s  %6s  %7s" use% x_um y_um rows_um2 cells HB buffers]
foreach line $table {
  puts $out [format "%7.1f  %8.2f  %8.2f  %9.1f  %6d  %6d  %7d" {*}$line]
}
close $out
puts [format "row_density: overall %.1f%%; densest windows:" [expr {100.0 * $total_cells / $total_rows}]]
foreach line [lrange $table 0 9] {
  puts [format "  %5.1f%% at x %6.2f y %6.2f um: %d cells, %d HB, %d buffers" \
    [lindex $line 0] [lindex $line 1] [lindex $line 2] [lindex $line 4] [lindex $line 5] [lindex $line 6]]
}
set dense 0
foreach line $table {
  if {[lindex $line 0] >= 80.0} { incr dense }
}
puts "row_density: $dense of [llength $table] windows at 80% or more; report $report"

# {{iterm x y} ...} split in halves across the longer side until each part holds at most size sinks
# within a half-perimeter of span um. The tree stage groups a clock gate's registers with it, and the
# ECO stage the loads of a net over its slew limit.
proc compact_groups {sinks size span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span * $dbu} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [compact_groups [lrange $sorted $half end] $size $span]]
}

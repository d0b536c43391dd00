# SLVT share of the standard cells in a database, against the specification's 28%
read_db $::env(FLOW_DB)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]

set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "slvt_share: [$master getName] has no threshold voltage in its name"
  }
  dict incr counts $vt
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  error "slvt_share: no standard cells in $::env(FLOW_DB)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.1f%%)" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct]
if {$share > $limit_pct} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"

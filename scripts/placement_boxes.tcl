# writes one line an instance: x0 y0 x1 y1 (um) and its group, for scripts/placement_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# spares that a metal change joined (PICTURE_USED, one name a line) are drawn apart
source [file join [file dirname [info script]] name_list.tcl]
set used [dict create]
if {[info exists ::env(PICTURE_USED)]} {
  set used [read_name_list $::env(PICTURE_USED)]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $used [$inst getName]]} {
    set group used
  } elseif {[string match spare_* [$inst getName]]} {
    set group spare
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set name [$inst getName]
    if {![regexp {^u_(link|filter_bank|frontend|regs)} $name -> group]} {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out

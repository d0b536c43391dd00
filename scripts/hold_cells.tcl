# hold cells by endpoint group: the timing endpoints in the fan-out of each cell that hold repair
# inserted (hold<N>); a report for the run records
set database $::env(FLOW_DB)
if {[catch {read_db $database} message]} {
  puts "hold_cells: FAIL $database can't be read: $message"
  exit 1
}
set block [ord::get_db_block]
source $::env(FLOW_DIR)/kit.tcl
read_kit_timing slow

proc is_hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# unit: the first two levels of an instance name; kind: what the pin is
proc endpoint_group {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set levels [split $name .]
  set unit [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
  if {$unit eq ""} {
    set unit top
  }
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind memory
  } elseif {$pin eq "SI"} {
    set kind "scan input"
  } elseif {[string match *sync_stage1* $name]} {
    set kind "first synchronizer stage"
  } elseif {[string match ICG* $master]} {
    set kind "clock gate enable"
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind "flop data"
  } else {
    set kind "other"
  }
  return [list $unit $kind]
}

# the groups of the timing endpoints in a hold cell's fan-out
proc delayed_groups {inst} {
  set groups {}
  set output [get_pins -quiet [string map {\\ {}} [$inst getName]]/Y]
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {[get_property -quiet $pin is_port]} {
      dict set groups [list top "output port"] 1
      continue
    }
    dict set groups [endpoint_group [sta::sta_to_db_pin $pin]] 1
  }
  return [dict keys $groups]
}

set cells 0
set counts {}
set masters {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr cells
  dict incr masters [[$inst getMaster] getName]
  set groups [delayed_groups $inst]
  # a cell ahead of several groups counts once, under the first in name order
  set group [lindex [lsort $groups] 0]
  if {$group eq ""} {
    set group {none "no load"}
  }
  dict incr counts $group
}

puts [format "hold_cells: %d hold cells in %s" $cells $database]
puts [format "%-40s %-26s %6s" unit "endpoint kind" cells]
foreach group [lsort -index 0 [dict keys $counts]] {
  lassign $group unit kind
  puts [format "%-40s %-26s %6d" $unit $kind [dict get $counts $group]]
}
set kinds {}
dict for {group count} $counts {
  dict incr kinds [lindex $group 1] $count
}
puts "by kind: [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] {, }]"
puts "by cell: [join [lmap master [lsort [dict keys $masters]] { format "%s %d" $master [dict get $masters $master] }] {, }]"

# Worst setup at SS and hold at FF of the paths into and out of each register group that PATH_REGISTERS
# names (patterns of instance names), and of the paths into each PATH_ENDPOINTS group, on a layout with
# its SPEF, one corner a session (PATH_CORNER), in the mode of FLOW_SDC; a report for the run records.
# Fails when a pattern matches no register or a group has no path.
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_DB)
set corner $::env(PATH_CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set delay [expr {$corner eq "SS" ? "max" : "min"}]

set groups {}
foreach pattern $::env(PATH_REGISTERS) {
  lappend groups [list $pattern to] [list $pattern from]
}
# PATH_ENDPOINTS may hold several groups, separated by commas
if {[info exists ::env(PATH_ENDPOINTS)] && $::env(PATH_ENDPOINTS) ne ""} {
  foreach endpoints [split $::env(PATH_ENDPOINTS) ,] {
    lappend groups [list [string trim $endpoints] to]
  }
}

puts [format "%-4s %-5s %-4s %7s  %s" corner check side slack "startpoint -> endpoint (group)"]
foreach group $groups {
  lassign $group patterns side
  foreach pattern $patterns {
    if {[llength [get_cells -quiet $pattern]] == 0} {
      error "register_paths: no register matches $pattern"
    }
  }
  set paths [find_timing_paths -path_delay $delay -$side [get_cells $patterns] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "register_paths: no $delay path $side $patterns"
  }
  set path [lindex $paths 0]
  puts [format "%-4s %-5s %-4s %7.1f  %s -> %s (%s)" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $side \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [join $patterns]]
}

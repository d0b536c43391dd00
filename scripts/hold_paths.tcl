# The worst hold paths of a layout at FF, one mode a session (FLOW_SDC), with the clock arrival at the
# launching and capturing register, the data path's delay and the slack, in ps. HOLD_PATHS sets the
# count (default 20). Fails when the database, SPEF or constraints can't be read, or no path is found.
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_DB)
foreach lib [corner_libs FF] {
  read_liberty $lib
}
set ::clock_tree_built 1
# the parasitics go in before the constraints, so that the port budgets' reference registers are picked
# from the routed clock arrivals, as sign-off picks them
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 20}]

# the register clock pin's arrival, read off the report, is the first clock arrival of each half
sta::redirect_string_begin
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded
set text [sta::redirect_string_end]
set rows {}
foreach block [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
  set lines [split $block "\n"]
  set startpoint [lindex $lines 0 0]
  set endpoint ""
  set launch ""
  set capture ""
  set previous ""
  set arrival ""
  set slack ""
  foreach line $lines {
    regexp {^Endpoint: (\S+)} $line -> endpoint
    set time ""
    if {[regexp {^\s+-?[\d.]+\s+(-?[\d.]+) [\^v] (\S+)} $line -> time pin]} {
      # the launching register's clock pin, or the input port
      if {$arrival eq "" && $launch eq "" && [string first $startpoint $pin] == 0} {
        set launch $time
      }
    }
    if {$arrival eq ""} {
      regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> arrival
    }
    # the capturing pin's clock arrival is the last time before the uncertainty
    if {$arrival ne "" && $capture eq "" && [regexp {clock uncertainty} $line]} {
      set capture $previous
    }
    if {$time ne ""} {
      set previous $time
    }
    regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack
  }
  if {$endpoint eq "" || $launch eq "" || $capture eq "" || $arrival eq "" || $slack eq ""} {
    error "hold_paths: a path from $startpoint could not be read"
  }
  lappend rows [list $slack $launch $capture [expr {$arrival - $launch}] $startpoint $endpoint]
}
if {[llength $rows] == 0} {
  error "hold_paths: no hold path in $::env(FLOW_DB)"
}
puts [format "%-6s %-7s %-8s %-6s %s" slack launch capture data "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  lassign $row slack launch capture data startpoint endpoint
  puts [format "%6.1f %7.1f %8.1f %6.1f %s -> %s" $slack $launch $capture $data $startpoint $endpoint]
}

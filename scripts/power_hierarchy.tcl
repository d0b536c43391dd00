set database $::env(FLOW_DB)
set activity_file $::env(POWER_ACTIVITY)
set output_dir $::env(POWER_REPORT_DIR)

read_db $database
set block [ord::get_db_block]

namespace eval ::so {}
if {![file readable $activity_file]} {
  error "power_hierarchy: $activity_file is missing"
}
source $activity_file
if {![array exists ::so::activity]} {
  error "power_hierarchy: $activity_file gives no activity"
}

proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|ASYNC_DFFH)} $name]} { return flop }
  if {[regexp {^(DLL|DHL)} $name]} { return latch }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(BUF|HB|INV)} $name]} { return buffer }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} { return physical }
  return logic
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# module path of a named cell, to two levels
proc module_key {name} {
  set parts [split [string map {\\ {}} $name] .]
  set path [lrange $parts 0 end-1]
  return [join [lrange $path 0 1] .]
}

proc named {inst} {
  return [expr {[string first . [$inst getName]] >= 0}]
}

# a cell without a module path goes to the module of the named cells that its outputs reach first
# (forward), else of those that drive it (backward), a breadth-first search over at most 400 nets
proc attribute {inst direction} {
  set frontier [expr {$direction eq "forward" ? [output_nets $inst] : [input_nets $inst]}]
  set seen [dict create]
  set visited 0
  while {[llength $frontier] && $visited < 400} {
    set found [dict create]
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      incr visited
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[named $other]} {
          dict incr found [module_key [$other getName]]
        } else {
          lappend next {*}[expr {$direction eq "forward" ? [output_nets $other] : [input_nets $other]}]
        }
      }
    }
    if {[dict size $found]} {
      set best ""
      set count 0
      foreach key [lsort [dict keys $found]] {
        if {[dict get $found $key] > $count} {
          set best $key
          set count [dict get $found $key]
        }
      }
      return $best
    }
    set frontier $next
  }
  return ""
}

set clock_pattern {^(clkbuf_|clock_root_|scan_clk_feed_|scan_clk_delay_|ctrl_clk_delay_|clk_)}
set table [open $output_dir/hierarchy.tsv w]
puts $table "instance\tkind\tmodule\tby"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "physical"} {
    set module ""
    set by physical
  } elseif {[named $inst]} {
    set module [module_key $name]
    set by name
  } elseif {[regexp $clock_pattern $name]} {
    set module ""
    set by clock_tree
  } elseif {[regexp {^spare_} $name]} {
    set module ""
    set by spare
  } elseif {[set module [attribute $inst forward]] ne ""} {
    set by forward
  } elseif {[set module [attribute $inst backward]] ne ""} {
    set by backward
  } else {
    set by none
  }
  dict incr counts $by
  puts $table "$name\t$kind\t$module\t$by"
}
close $table
dict for {by count} $counts {
  puts "power_hierarchy: $count cells by $by"
}

# flops behind each clock gate, through the tree's buffers and inverters, and the gate's enable duty
proc clock_sinks {net} {
  set sinks [dict create flop 0 gate 0 latch 0 macro 0]
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set kind [master_kind [[$iterm getInst] getMaster]]
        if {$kind eq "buffer"} {
          lappend next {*}[output_nets [$iterm getInst]]
        } elseif {[dict exists $sinks $kind]} {
          dict incr sinks $kind
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

set flops 0
set gated 0
set table [open $output_dir/clock_gates.tsv w]
puts $table "gate\tenable_duty\tenable_toggles_per_s\tflops\tgates\tlatches\tmacros"
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "flop"} {
    incr flops
  }
  if {$kind ne "gate"} continue
  set name [string map {\\ {}} [$inst getName]]
  set pin $name.ENA
  if {![info exists ::so::activity($pin)]} {
    error "power_hierarchy: $activity_file has no activity of $pin"
  }
  lassign $::so::activity($pin) toggles duty
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "power_hierarchy: clock gate $name drives no net"
  }
  set sinks [clock_sinks [$output getNet]]
  incr gated [dict get $sinks flop]
  puts $table [join [list $name $duty $toggles {*}[dict values $sinks]] \t]
}
close $table
if {!$flops} {
  error "power_hierarchy: $database has no flop"
}
puts [format "power_hierarchy: %d flops, %d behind a clock gate (%.1f%%)" $flops $gated [expr {100.0 * $gated / $flops}]]

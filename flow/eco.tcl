source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/groups.tcl
set build $::env(FLOW_BUILD)
set mode $::env(ECO_MODE)
set reports $build/eco/$mode
file mkdir $reports/before $reports/after

# one round a mode on the routed database: func repairs setup and hold, scan_shift repairs hold, and
# setup repairs func setup once more, after the shift round's hold cells and the routing of both rounds.
# Every round loads both corners.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_kit_timing
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
# the HB delay cells, which the platform's *xp* pattern bars, give hold repair several times a BUFx2's
# delay for its area, so fewer cells crowd the memories' pin edges
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# the mode's constraints; read again below once the parasitics are in
proc read_round_constraints {} {
  global mode
  if {$mode in {func setup}} {
    read_stage_constraints
  } else {
    read_stage_constraints [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
  }
}
read_round_constraints
# the input's parasitics come from a session of its own, since the extraction rewrites the wires in
# memory and this session may write the database
exec env FLOW_DB=$::env(ECO_INPUT) SPEF_OUT=$reports/before.spef openroad -exit -no_init -no_splash \
  -threads [sta::thread_count] $::env(FLOW_DIR)/extract_spef.tcl >@ stdout 2>@ stderr
foreach corner $kit_corners {
  read_spef -corner $corner $reports/before.spef
}
# the constraints are read again once the extracted parasitics are in, so that the port budgets count
# from the routed clock arrivals, as sign-off's do. Read before them alone, the reference registers were
# other ones, and the shift round read hold at FF as 10.6 ps where sign-off read 5.4 ps on the AXI4-Lite
# inputs (run 023).
read_round_constraints
report_stage_timing $reports/before
# the shift round's hold repair leaves alone what func setup needs
set critical_nets $build/eco/func/setup_critical_nets.txt
if {$mode eq "func"} {
  write_setup_critical_nets $critical_nets
}
# hold is kept 10 ps clear for flat timing at the top, and 2 ps more for the register that a session with
# both corners picks as a budget's reference, which can differ from sign-off's at FF: in run 039 the
# shift round read s_axil_arready's hold as 10.2 ps and sign-off read 9.1 ps
set hold_target 12
set setup [sta::worst_slack -max -corner slow]
set hold [expr {$mode eq "setup" ? $hold_target : [sta::worst_slack -min -corner fast]}]
# routing can lengthen a net past the slew limit that the global routes met: a scan connection in run
# 023 reached 329.6 ps at the SI pin of u_link.u_sample_path.take_held against 320 ps
set slew_violations [sta::max_slew_violation_count]
if {($mode eq "scan_shift" || $setup >= 0) && $hold >= $hold_target && $slew_violations == 0} {
  puts "eco: $mode met, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, no slew violation; nothing changed"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  # the copy keeps the input's date, which would leave the stage older than its inputs for make
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  exit
}

# repair_design has no parasitics of its own on a routed database (EST-0027): in run 031 it found 5 of
# the 128 pins that the extracted parasitics put over their slew limit, most of them the SE and ENA pins
# of the correction table's split clock gates. Each net with a load over its slew limit, or a driver
# over its capacitance limit, as the extracted parasitics give them, gets a buffer for each compact
# group of its loads, at the group's centre.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed line of the slew report: $line"
    }
  }
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $pins] != $expected} {
    error "eco: [llength $pins] pins read from the slew and capacitance report, the counts give $expected"
  }
  return $pins
}

# the same function and threshold voltage at the next larger drive, or nothing
proc next_drive {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base drive suffix vt]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_${vt}\$" [$master getName] -> other] && $other > $drive &&
          ($best eq "" || $other < $best_drive)} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  return $best
}

proc split_slew_nets {block} {
  set nets {}
  foreach pin [violating_pins] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name
    # the report prints names without the netlist's escapes
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for the pin $pin"
    }
    set net [[$inst findITerm $mterm_name] getNet]
    # a clock net is the tree's; a buffer of this repair on it would skew its registers
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: $pin is on the clock net [$net getName], which is left as it is"
      continue
    }
    dict set nets [$net getName] $net
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffers 0
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set groups [compact_groups $loads 8 20]
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master eco_slew_$buffers]
      set output [odb::dbNet_create $block eco_slew_net_$buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    # the driver now sees the group buffers over the net's whole span: a weak gate driving them is
    # taken to its next drive strength (in a trial on run 031's routed layout, AO32x1 and AO21x1 gates
    # of the table's gate enables left their group buffers at up to 363 ps)
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      set stronger [next_drive [[$driver_inst getMaster] getName]]
      if {$stronger ne ""} {
        $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
        puts "eco: [$driver_inst getName] resized to $stronger"
      }
    }
    puts "eco: $name split in [llength $groups] groups of its [llength $loads] loads"
  }
  puts "eco: [dict size $nets] nets over their slew or capacitance limit, $buffers buffers added"
}

# cells as they stand, so that only new and changed ones are moved and rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$slew_violations > 0} {
  puts "eco: $mode has $slew_violations pins over their slew limit"
  split_slew_nets $block
}
if {$mode in {func setup} && $setup < 0} {
  repair_timing -setup -max_iterations 100 -verbose
}
if {$hold < $hold_target} {
  if {$mode eq "scan_shift"} {
    guard_setup_critical_nets $critical_nets 1
  }
  repair_timing -hold -hold_margin [expr {$hold_target + 2}] -verbose
  if {$mode eq "scan_shift"} {
    guard_setup_critical_nets $critical_nets 0
  }
}

# new and resized cells find legal sites around the others, which stay put
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or changed, [dict size $nets] nets rerouted"
global_connect
global_route -end_incremental
# DROUTE_END_ITER bounds this routing as it bounds the routing stage
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$end_iteration

# written before the extraction, which rewrites the wires in memory
write_db $::env(ECO_OUTPUT)
extracted_parasitics $reports/after.spef
# the reference registers picked again on the new wires
read_round_constraints
report_stage_timing $reports/after
if {$mode eq "func"} {
  write_setup_critical_nets $critical_nets
}

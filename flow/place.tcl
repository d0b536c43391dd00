source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set build $::env(FLOW_BUILD)
set reports $build/place

read_db $build/pdn/julgoldite_ddc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops in place of plain ones, the chains are stitched after placement
# odb swaps only masters with the same pins, so each flop is rebuilt under its own name
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # each flop shifts into itself until the chains are stitched
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"

read_kit_timing

# a query in the constraints that matches nothing stops the flow
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -nocase -line {warning.*(not found|no valid objects)} $sdc_messages]} {
  error "place: a constraint matches nothing"
}
source $platform/setRC.tcl

# supplies of every instance, the swapped ones included
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# macros: placed, fixed, on the grid, inside the core, turned only by mirroring, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "place: macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "place: macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name leaves the core"
  }
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
global_placement -timing_driven -density $place_density

# electrical repair: a tie cell beside each constant pin, a buffer behind each input port and buffer
# trees on long and wide nets
set_dont_use {SDF* ICG*}
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
source $::env(FLOW_DIR)/spares.tcl
# buffer_ports skips inputs held by case analysis, and scan_en switches in scan_shift, where only the
# clock gates' test enables are left free of its case analysis; the buffer takes every load, the spare
# flops' too
set scan_enable_port [[$block findBTerm scan_en] getBBox]
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [expr {min(max([$scan_enable_port xMin], [$core xMin]), [$core xMax]) / double($dbu)}] \
    [expr {min(max([$scan_enable_port yMin], [$core yMin]), [$core yMax]) / double($dbu)}]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
estimate_parasitics -placement

# repair_design skips nets held by case analysis, so scan_en (one load on every scan flop) and test_mode
# are freed while their trees are built
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
read_sdc $::env(FLOW_SDC)

# legal sites in the rows, which stop at the macro halos
detailed_placement
check_placement -verbose

# spares stay where they were legalized
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# saved under another name until the checks below pass
write_db $build/place/julgoldite_ddc.unchecked.odb

# endpoints without a constraint stop the flow
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place: unconstrained endpoints"
}

# timing: setup at the slow corner, hold at the fast one
report_worst_slack -max > $reports/slack.txt
report_tns -max >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
append_design_area $reports/slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $reports/paths.txt
puts [exec cat $reports/slack.txt]

file rename -force $build/place/julgoldite_ddc.unchecked.odb $build/place/julgoldite_ddc.odb

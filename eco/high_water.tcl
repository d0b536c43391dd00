source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(ECO_DIR)
file mkdir $reports

# release 1.2 on release 1.1's final database: HIGH_WATER in STREAM_STATUS[23:17], built from spare
# cells and joined in metal. No cell is added, moved, resized or removed.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched [dict create]
set used [dict create]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "high_water: no instance $name"
  }
  return $inst
}

# the net on a pin of the start database, looked up before any change
proc net_of {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "high_water: $name/$pin is open"
  }
  return [$net getName]
}

# one connection: the pin leaves its net, if any, and joins the named one, made if new
proc connect {name pin net_name} {
  global touched used
  set block [ord::get_db_block]
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "high_water: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  # a spare gate and its tie net are dont_touch, which bars any change to their pins; both stay so
  set inst [instance $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set tie_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tie_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched $net_name 1
  if {[string match spare_* $name]} {
    dict set used $name 1
  }
}

# inverter of a fill register's QN, which gives the fill bit itself
proc fill_true {bit} {
  set qn [[[instance "u_frontend.u_stream_out.fill\\\[$bit\\\]\$_SDFF_PN0_"] findITerm QN] getNet]
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
  }
  error "high_water: no inverter on fill\[$bit\]'s QN"
}

# existing nets
for {set bit 0} {$bit < 7} {incr bit} {
  set fill_n($bit) [net_of "u_frontend.u_stream_out.fill\\\[$bit\\\]\$_SDFF_PN0_" QN]
  set read_data($bit) [net_of "u_regs.u_reg_bridge.response_rdata\\\[[expr {17 + $bit}]\\\]\$_DFFE_PP_" D]
}
for {set bit 1} {$bit < 7} {incr bit} {
  set fill($bit) [fill_true $bit]
}
set clear_n [net_of "u_frontend.clear_stream_status\$_SDFF_PN0_" QN]
# the synchronized core reset as it reaches the fill register's logic
set reset_n [net_of _093849_ C]
# the frontend's answer, creq_write inverted, and the STREAM_STATUS address decode (creq_addr ==
# 0x0108) as the frontend's read mux takes it
set answer_n [net_of "u_frontend.resp_valid\$_SDFF_PN0_" QN]
set request_write_n [net_of "u_regs.u_reg_bridge.creq_write\$_DFFE_PP_" QN]
set status_address [net_of _094249_ Y]

# islands: bit k of the mark and its compare stage near the fill register, its read-path cut near
# the bridge's response_rdata[17 + k]. The frontend's own read data has no room for another gate: its
# paths from the correction table have only 20 to 40 ps of setup slack.
set mark_island {59 60 61 84 82 68 83}
set read_island {23 80 81 78 79 15 31}
set clear_island 22
for {set bit 0} {$bit < 7} {incr bit} {
  set spare($bit) spare_[lindex $mark_island $bit]
  set cut($bit) spare_[lindex $read_island $bit]
}

# the mark's registers: QN is the inverted mark, D the next mark; they stay on their clocks and chains
for {set bit 0} {$bit < 7} {incr bit} {
  set mark_n($bit) [net_of $spare($bit)_sdfh_0 QN]
}

# fill[0] itself
connect $spare(0)_inv_0 A $fill_n(0)
connect $spare(0)_inv_0 Y high_water_fill_0
set fill(0) high_water_fill_0

# compare: carry k of mark + ~fill + 1, so the last carry is mark >= fill
# propagate: mark | ~fill, generate: mark & ~fill
for {set bit 0} {$bit < 7} {incr bit} {
  connect $spare($bit)_nand2_0 A $mark_n($bit)
  connect $spare($bit)_nand2_0 B $fill($bit)
  connect $spare($bit)_nand2_0 Y high_water_propagate_$bit
}
for {set bit 1} {$bit < 7} {incr bit} {
  connect $spare($bit)_nor2_0 A $mark_n($bit)
  connect $spare($bit)_nor2_0 B $fill($bit)
  connect $spare($bit)_nor2_0 Y high_water_generate_$bit
}
set carry high_water_propagate_0
for {set bit 1} {$bit < 7} {incr bit} {
  connect $spare($bit)_ao22_0 A1 high_water_generate_$bit
  connect $spare($bit)_ao22_0 A2 high_water_generate_$bit
  connect $spare($bit)_ao22_0 B1 $carry
  connect $spare($bit)_ao22_0 B2 high_water_propagate_$bit
  connect $spare($bit)_ao22_0 Y high_water_carry_$bit
  set carry high_water_carry_$bit
}

# load: the clear or a fill above the mark; the reset forces both selects high, which gives 0
connect spare_${clear_island}_buf_0 A $clear_n
connect spare_${clear_island}_buf_0 Y high_water_clear_n
connect $spare(4)_nand2_1 A high_water_clear_n
connect $spare(4)_nand2_1 B $carry
connect $spare(4)_nand2_1 Y high_water_load
connect $spare(4)_inv_0 A high_water_load
connect $spare(4)_inv_0 Y high_water_keep
connect $spare(5)_nand2_1 A high_water_load
connect $spare(5)_nand2_1 B $reset_n
connect $spare(5)_nand2_1 Y high_water_select_mark
connect $spare(6)_nand2_1 A high_water_keep
connect $spare(6)_nand2_1 B $reset_n
connect $spare(6)_nand2_1 Y high_water_select_fill

# next mark: the fill where select_mark is low (a load), the mark where select_fill is low (a keep)
for {set bit 0} {$bit < 7} {incr bit} {
  connect $spare($bit)_oai22_0 A1 $fill_n($bit)
  connect $spare($bit)_oai22_0 A2 high_water_select_mark
  connect $spare($bit)_oai22_0 B1 $mark_n($bit)
  connect $spare($bit)_oai22_0 B2 high_water_select_fill
  connect $spare($bit)_oai22_0 Y high_water_next_$bit
  connect $spare($bit)_sdfh_0 D high_water_next_$bit
}

# the inverted mark to the register bank, through each island's buffer
for {set bit 0} {$bit < 7} {incr bit} {
  connect $spare($bit)_buf_0 A $mark_n($bit)
  connect $spare($bit)_buf_0 Y high_water_read_n_$bit
}

# read select, inverted: the frontend answering a read of STREAM_STATUS
connect $cut(0)_nand2_0 A $status_address
connect $cut(0)_nand2_0 B $request_write_n
connect $cut(0)_nand2_0 Y high_water_status_read_n
connect $cut(0)_nor2_0 A $answer_n
connect $cut(0)_nor2_0 B high_water_status_read_n
connect $cut(0)_nor2_0 Y high_water_read_select
connect $cut(0)_inv_1 A high_water_read_select
connect $cut(0)_inv_1 Y high_water_read_select_n

# read path: response_rdata[17 + k] takes its old next value, or the mark on that answer
for {set bit 0} {$bit < 7} {incr bit} {
  set register "u_regs.u_reg_bridge.response_rdata\\\[[expr {17 + $bit}]\\\]\$_DFFE_PP_"
  connect $cut($bit)_inv_0 A $read_data($bit)
  connect $cut($bit)_inv_0 Y high_water_read_old_n_$bit
  connect $cut($bit)_oai22_0 A1 high_water_read_old_n_$bit
  connect $cut($bit)_oai22_0 A2 high_water_read_old_n_$bit
  connect $cut($bit)_oai22_0 B1 high_water_read_select_n
  connect $cut($bit)_oai22_0 B2 high_water_read_n_$bit
  connect $cut($bit)_oai22_0 Y high_water_read_data_$bit
  connect $register D high_water_read_data_$bit
}

# every touched net is routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "high_water: [dict size $used] spare cells used, [dict size $touched] nets touched"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antennas.txt

write_db $reports/julgoldite_ddc.odb
write_def $reports/julgoldite_ddc.def
write_verilog $reports/julgoldite_ddc.v

set file [open $reports/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
  set inst [instance $name]
  lassign [$inst getLocation] x y
  puts $file [format "%-20s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file
set file [open $reports/nets_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# timing on extracted parasitics in func; the shift mode is timed by the hold-path report and sign-off
read_kit_timing
set ::clock_tree_built 1
source $platform/setRC.tcl
read_stage_constraints
extracted_parasitics $reports/julgoldite_ddc.spef
report_stage_timing $reports

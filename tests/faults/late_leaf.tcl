# deliberate test bug: six delay buffers in a row on the busiest leaf net of core_clk's tree
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_DB)
read_kit_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} continue
  if {$leaf eq "" || [llength [$net getITerms]] > [llength [$leaf getITerms]]} {
    set leaf $net
  }
}
lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
# each buffer goes right after the leaf's driver, ahead of the ones before it
for {set index 0} {$index < 6} {incr index} {
  insert_buffer -net [get_nets [$leaf getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name late_leaf_$index -net_name late_leaf_$index
}
puts "late_leaf: six buffers after the driver of [$leaf getName]"

file mkdir [file dirname $::env(FAULT_DB)]
write_db $::env(FAULT_DB)

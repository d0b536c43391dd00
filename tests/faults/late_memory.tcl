# deliberate test bug: six delay buffers in a row ahead of one history memory's clock pin alone
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_DB)
read_kit_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set memory [$block findInst u_filter_bank.u_history_0.u_memory.u_macro]
if {$memory eq "NULL"} {
  puts "late_memory: no history memory u_filter_bank.u_history_0.u_memory.u_macro"
  exit 1
}
set clock_pin ""
foreach iterm [$memory getITerms] {
  if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
    set clock_pin $iterm
  }
}
if {$clock_pin eq ""} {
  puts "late_memory: [$memory getName] has no clock pin"
  exit 1
}
set pin_name [$memory getName]/[[$clock_pin getMTerm] getName]
lassign [$memory getLocation] x y
# each buffer goes right ahead of the pin, after the ones before it
for {set index 0} {$index < 6} {incr index} {
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name late_memory_$index -net_name late_memory_$index
}
puts "late_memory: six buffers ahead of $pin_name"

file mkdir [file dirname $::env(FAULT_DB)]
write_db $::env(FAULT_DB)

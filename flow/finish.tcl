source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set build $::env(FLOW_BUILD)
set reports $build/final

read_db $build/eco/julgoldite_ddc.odb
set block [ord::get_db_block]

# every free site gets a filler; the placer matches each gap's neighbours' threshold voltage, so
# fillers of all three are offered. Decaps are left out because their metal can break spacing to
# wires that are already routed
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# a net named like an instance gives the Verilog netlist one name for a wire and a cell, and the SPEF
# pin names that read back as the wrong object; such a net takes the suffix _net (the 16 scan_clk feed
# nets of run 014, named like their repeaters by the clock-tree stage of runs 012 to 014)
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "finish: net $name, named like an instance, cannot take the name ${name}_net"
    }
    incr renamed
  }
}
puts "finish: $renamed nets named like an instance renamed with the suffix _net"

write_db $reports/julgoldite_ddc.odb
write_def $reports/julgoldite_ddc.def
write_verilog $reports/julgoldite_ddc.v

# timing on extracted parasitics
read_kit_timing
set ::clock_tree_built 1
read_stage_constraints
source $platform/setRC.tcl
extracted_parasitics $reports/julgoldite_ddc.spef
# the reference registers picked again on the extracted parasitics
read_stage_constraints
report_stage_timing $reports

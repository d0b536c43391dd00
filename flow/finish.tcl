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

write_db $reports/julgoldite_ddc.odb
write_def $reports/julgoldite_ddc.def
write_verilog $reports/julgoldite_ddc.v

# timing on extracted parasitics
read_kit_timing
set ::clock_tree_built 1
read_stage_constraints
source $platform/setRC.tcl
extracted_parasitics $reports/julgoldite_ddc.spef
report_stage_timing $reports

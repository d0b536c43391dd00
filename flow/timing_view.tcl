source $::env(FLOW_DIR)/kit.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_db $build/final/julgoldite_ddc.odb

# one corner in the session: with several loaded, every view gets the slow corner's clock-to-output
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/final/julgoldite_ddc.spef

set name julgoldite_ddc_${mode}_$corner
write_timing_model -library_name $name $build/views/$name.lib
report_worst_slack -max
report_worst_slack -min

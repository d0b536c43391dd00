# Parasitics of a routed database, written as SPEF in a session of their own: the extraction rewrites
# the database's wires in memory (the router's patches are lost), so a session that goes on to write the
# database must not run it. FLOW_DB names the database, SPEF_OUT the file.
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

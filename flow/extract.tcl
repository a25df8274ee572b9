source flow/common.tcl

# EXTRACTION
# In a session of its own, since extraction reorders every net's wires in the database,
# and detailed routing in the same session then reads them as broken.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

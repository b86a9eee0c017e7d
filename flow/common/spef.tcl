# Parasitics of a routed level for its hand-off, one session for each corner, from
# the platform's extraction rules.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

# Parasitics of a routed stage, in a session of their own, because extraction drops the router's patches from the
# database that it runs on
set input $::env(EXTRACT_INPUT)
source flow/backend/load.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)

# Parasitics of a routed stage
# We extract in a session of its own, because extraction drops the router's patches from its database.
set input $::env(EXTRACT_INPUT)
source flow/backend/load.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)

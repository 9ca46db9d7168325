# Extraction of a routed database in a session of its own
# Extraction changes the router's wires in memory (its patches go), and a detailed route after it in
# the same session met every wire as broken, so an ECO reads the parasitics from this run instead.
read_db $::env(EXTRACT_DB)
source $::env(LEVEL_FLOW)/corners.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

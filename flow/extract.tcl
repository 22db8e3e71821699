# Extraction of the routed layout for the ECO stage, in a session of its own: extraction rewrites the wires in
# memory so that the detailed router, run afterwards in the same session, read 232,560 violations on the bank.
# Inputs: BUILD_DIR/6_5_route.odb. Output: BUILD_DIR/6_5_route.spef.
set build $::env(BUILD_DIR)
read_db $build/6_5_route.odb
source flow/libraries.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_5_route.spef

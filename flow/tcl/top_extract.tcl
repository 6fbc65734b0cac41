# ---------------------------------------------------------------------------
# top_extract.tcl : parasitics of the routed top for its repair round
# ---------------------------------------------------------------------------
# Extraction rewrites the routed wires in memory, and a detailed route in
# the same session then starts from hundreds of thousands of violations
# (slice repair 1), so it runs in a session of its own.
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)

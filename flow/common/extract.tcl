# Parasitic extraction of a routed stage

set build $::env(BUILD_DIR)
set stage $::env(STAGE_IN)
read_db $build/$stage.odb
set platform $::env(FLOW_HOME)/platforms/asap7

# Extract in a session of its own
# Extraction drops the router's patches from the wires in memory, so the
# session that edits and routes the database reads the SPEF instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "Extract: wrote $build/$stage.spef"

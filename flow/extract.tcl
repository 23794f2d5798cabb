# Parasitic extraction of a routed stage
source $::env(FLOW_DIR)/platform.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
source $flow_dir/parasitics.tcl

# Extract
# The kit's extraction rules have one corner, so both timing corners read the same file.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
stage_message "extract: parasitics of $stage written to $build/$stage.spef"

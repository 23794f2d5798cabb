# Hand-off views at one corner
source $::env(FLOW_DIR)/corners.tcl
if {[llength $corners] != 1} {
  error "views: CORNERS must name exactly one corner, not '$corners'"
}
set corner $corners
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $flow_dir/parasitics.tcl
read_spef $build/6_final.spef

# Write the timing model
# The ports are driven ideally here, because the model would otherwise count the driving cell of the
# constraints into every arc, and the level above adds its own.
set_drive 0 [all_inputs]
write_timing_model -library_name ldpc_decoder_$corner $build/6_final_$corner.lib
stage_message "views: timing model $build/6_final_$corner.lib"

# Write the abstract and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/6_final.lef
  write_sdc -no_timestamp $build/6_final.sdc
  stage_message "views: abstract $build/6_final.lef and constraints $build/6_final.sdc"
}

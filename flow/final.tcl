# Fill and final database
source $::env(FLOW_DIR)/platform.tcl
read_db $build/5_3_eco.odb
source $flow_dir/parasitics.tcl

# Fill the rows
# Plain fillers carry only the rails, so they cannot break spacing to the routed wires. Each flavour has its
# own, so that a gap between cells of one flavour is filled with that flavour's implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Save the database and its views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/6_final.v
stage_message "final: database, DEF and netlist written"

# Extract parasitics
# The kit's extraction rules have one corner, so both timing corners read the same file.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
stage_message "final: parasitics written to $build/6_final.spef"

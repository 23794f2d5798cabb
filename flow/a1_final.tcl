# Revision A1 final database
source $::env(FLOW_DIR)/platform.tcl
set a1 $::env(A1_BUILD)

# Read the spliced layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $a1/7_2_route.def
source $flow_dir/parasitics.tcl

# Hold the spare gates, delay cells and ties
# The DEF does not carry dont_touch, which A0 sets on them and which keeps later tools from resizing them.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![regexp {_flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
stage_message "a1 final: $held spare cells held dont_touch"

# Check the layout
check_placement -verbose
if {![design_is_routed]} {
  error "a1 final: some nets are not routed"
}

# Save the database and its views
write_db $a1/6_final.odb
write_def $a1/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $a1/6_final.v
stage_message "a1 final: database, DEF and netlist written"

# Extract parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $a1/6_final.spef
stage_message "a1 final: parasitics written to $a1/6_final.spef"

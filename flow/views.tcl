# Hand-off views
source $::env(FLOW_DIR)/corners.tcl
set view $::env(VIEW)
read_db $build/6_final.odb

# Write the abstract
# The pins and the M9 supply straps come from the tool. Its obstructions stop at the last occupied row and
# leave the north margin open, so they are replaced: M1 to M8 are blocked over the whole outline, which leaves
# the parent no route over the block below M9, and M9 keeps only the supply pins.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build/6_final_raw.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
  }
  append obstructions "  END\n"
  set file [open $build/6_final_raw.lef]
  set text [read $file]
  close $file
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
    error "views: the abstract has no obstruction section to replace"
  }
  set file [open $build/6_final.lef w]
  puts -nonewline $file $text
  close $file
  file delete $build/6_final_raw.lef
  stage_message "views: abstract $build/6_final.lef, outline $outline"
  exit
}

# Write the constraints of one mode
# The mode's SDC places the port budgets at the register nearest the mean clock arrival, which the written
# copy names as a reference pin, so the parent needs no script of the project to read it. The SDC is read
# before any parasitics, so the register is chosen as in the flow's other timing sessions.
set ::clock_tree_built 1
if {$view eq "constraints"} {
  set mode $::env(MODE)
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $build/6_final_$mode.sdc
  stage_message "views: constraints of mode $mode in $build/6_final_$mode.sdc"
  exit
}

# Write the timing model at one corner
# The model reads a copy of the functional constraints without set_driving_cell. write_timing_model counts an
# input's driving cell into every arc that starts at that input, the clock port's included, and the parent
# drives the pins with its own cells. With several corners loaded every model would take the slow corner's
# clock-to-output delays, so a session loads one.
if {[llength $corners] != 1} {
  error "views: CORNERS must name exactly one corner, not '$corners'"
}
set corner $corners
read_sdc $build/6_final_model.sdc

# Read the parasitics after the constraints
# Read the other way round, they add about 10 ps at SS to every clock-to-output arc of the model, which then
# no longer matches the block's own timing.
source $flow_dir/parasitics.tcl
read_spef $build/6_final.spef
write_timing_model -library_name ldpc_decoder_$corner $build/6_final_$corner.lib
stage_message "views: timing model $build/6_final_$corner.lib"

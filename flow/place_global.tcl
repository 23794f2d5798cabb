# Global placement
source $::env(FLOW_DIR)/platform.tcl
read_db $build/2_2_pdn.odb
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Split the constant drivers
# Synthesis leaves one tie cell of each kind for the whole design, so each load gets its own beside it.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Place without pins, then the pins, then again
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/3_1_global_place.odb

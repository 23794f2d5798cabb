# Layout picture of a stage
set stage $::env(IMAGE_STAGE)
read_db $::env(BUILD)/$stage.odb
set block [ord::get_db_block]

# Drop the power grid from this session's copy
# save_image takes one display option only, so the grid is removed from the picture by deleting its wires here.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Save the picture
save_image -width 1600 -display_option {Misc/Instances/names false} $::env(BUILD)/$stage.png
puts "flow: layout picture written to $::env(BUILD)/$stage.png"

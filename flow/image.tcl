# Layout picture of a stage
set stage $::env(IMAGE_STAGE)
read_db $::env(BUILD)/$stage.odb
set block [ord::get_db_block]

# Drop the power grid from this session's copy
# save_image takes one display option only, so the grid is removed from the picture by deleting its wires and
# its M9 pins, which cover the top straps, here.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Save the picture
save_image -width 1600 -display_option {Misc/Instances/names false} $::env(BUILD)/$stage.png
puts "flow: layout picture written to $::env(BUILD)/$stage.png"

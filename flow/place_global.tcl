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

# Place without pins, then the pins
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl

# Gather the stream slices at their edges
# Every stream port meets a register of its slice, and each slice shares one clock branch at its edge. The first
# placement spread the input slice up to 65 um into the die, so each slice register moves to the core edge of its
# stream, within the height of its pins. The synchronizer's two stages, the first of them the one register on
# the rst_n path, move to the rst_n pin. Legalized and held fixed, they draw the logic around them in the second placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set gathered_insts {}
foreach {slice registers pattern side} {
  u_input_slice {^u_input_slice\.} s_axis_* west
  u_output_slice {^(u_output_slice\.|m_axis_)} m_axis_* east
} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend pin_ys [lindex [pin_centre $bterm] 1]
    }
  }
  set low [tcl::mathfunc::min {*}$pin_ys]
  set high [tcl::mathfunc::max {*}$pin_ys]
  set gathered 0
  foreach inst [$block getInsts] {
    if {![regexp $registers [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$side eq "west" ? [$core xMin] : [$core xMax] - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [expr {min(max($y, $low), $high)}]
    lappend gathered_insts $inst
    incr gathered
  }
  stage_message [format "global place: %d registers of %s gathered at the %s edge, y %.1f to %.1f um" $gathered \
    $slice $side [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
}
lassign [pin_centre [$block findBTerm rst_n]] x y
stage_message [format "global place: the reset synchronizer moved to the rst_n pin at x %.1f um" [expr {$x / 1000.0}]]
foreach name {u_reset_sync.stage_first_reg u_reset_sync.stage_second_reg} {
  set inst [$block findInst $name]
  $inst setLocation $x [$core yMin]
  lappend gathered_insts $inst
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
foreach inst $gathered_insts {
  $inst setPlacementStatus FIRM
}

# Place again around the gathered registers
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Free the gathered registers
# Timing-driven placement resizes cells, and a fixed register grown in place overlapped its neighbour, which
# no later legalization may then move.
foreach inst $gathered_insts {
  $inst setPlacementStatus PLACED
}

# Connect the supplies of the new cells
global_connect

# Save
write_db $build/3_1_global_place.odb

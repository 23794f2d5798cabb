# Floorplan
source $::env(FLOW_DIR)/platform.tcl

# Read the netlist
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_verilog $build/1_synth.v
link_design ldpc_decoder
set block [ord::get_db_block]
source $flow_dir/timing_setup.tcl

# Swap flops for scan flops
source $flow_dir/scan_swap.tcl

# Measure the area
# Utilization counts every standard cell after the scan swap and every macro over the core area.
# The tie cells that hold the scan inputs until the chains are stitched are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match scan_tie_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
stage_message [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the outline
# The die is fixed at RTL freeze: 56% utilization of the measured area of the routed design (cells, taps,
# hold buffers and macros) at 1.5:1. The 2.16 um margin keeps the rows on the M4 track grid of the macros.
set utilization 0.56
set aspect 1.5
set core_width 219.240
set core_height 144.720
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
stage_message [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, synthesized utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros
proc find_macro {block master_name instance_pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $instance_pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no $master_name matches $instance_pattern"
}
set bank_0 [find_macro $block fakeram_256x128 {^u_bank_0\.u_ram$}]
set bank_1 [find_macro $block fakeram_256x128 {^u_bank_1\.u_ram$}]
set bank_2 [find_macro $block fakeram_256x128 {^u_bank_2\.u_ram$}]
set bank_3 [find_macro $block fakeram_256x128 {^u_bank_3\.u_ram$}]
set check_state [find_macro $block fakeram7_64x256 {^u_check_state\.u_ram$}]
set fifo_a_low [find_macro $block fakeregfile_64x64 {^u_check_a\.u_fifo\.u_ram_low$}]
set fifo_a_high [find_macro $block fakeregfile_64x64 {^u_check_a\.u_fifo\.u_ram_high$}]
set fifo_b_low [find_macro $block fakeregfile_64x64 {^u_check_b\.u_fifo\.u_ram_low$}]
set fifo_b_high [find_macro $block fakeregfile_64x64 {^u_check_b\.u_fifo\.u_ram_high$}]

# Macro sizes
proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / 1000.0}]
}
proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / 1000.0}]
}
set bank_width [macro_width $bank_0]
set bank_height [macro_height $bank_0]
set state_width [macro_width $check_state]
set state_height [macro_height $check_state]
set fifo_width [macro_width $fifo_a_low]

# Channel widths
# Rows shorter than 14 um get no well tap, so a channel that holds cells keeps 16 um of rows between the halos,
# and two macros that turn their backs to each other stand exactly two halos apart, which leaves no row between them.
set halo 2.0
set channel [expr {16.0 + 2 * $halo}]
set back_gap [expr {2 * $halo}]

# North row from west to east
# Banks 0 and 1 face each other across their channel, the check-state macro faces west into its own channel
# behind bank 1, and banks 2 and 3 repeat the pair.
set row_width [expr {4 * $bank_width + 3 * $channel + $state_width + $back_gap}]
set side_width [expr {$core_width - $row_width}]
set west_width [expr {0.55 * $side_width}]
set east_width [expr {$side_width - $west_width}]
if {$west_width - $halo < 16.0 || $east_width - $halo < 16.0} {
  error [format "floorplan: the macro row needs %.1f um and leaves %.1f um west and %.1f um east, under 16 um of rows" \
    $row_width $west_width $east_width]
}
set core_x [expr {$margin}]
set core_y [expr {$margin}]
set north_y [expr {$core_y + $core_height}]
set bank_0_x [expr {$core_x + $west_width}]
set bank_1_x [expr {$bank_0_x + $bank_width + $channel}]
set state_x [expr {$bank_1_x + $bank_width + $channel}]
set bank_2_x [expr {$state_x + $state_width + $back_gap}]
set bank_3_x [expr {$bank_2_x + $bank_width + $channel}]

# Place one macro
# The origin snaps down to the 48 nm M4 track pitch, which puts every M4 pin on a track in R0 and MY alike,
# and to the site grid in x.
proc place_one {inst x y orientation} {
  set dbu 1000
  set x_grid 54
  set y_grid 48
  $inst setOrient $orientation
  $inst setLocation [expr {int($x * $dbu) / $x_grid * $x_grid}] [expr {int($y * $dbu) / $y_grid * $y_grid}]
  $inst setPlacementStatus FIRM
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    error "floorplan: [$inst getName] does not fit inside the core"
  }
  stage_message [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Place the banks and the check-state memory
# R0 keeps a macro's M4 pins on its west edge and MY turns them to the east edge.
place_one $bank_0 $bank_0_x [expr {$north_y - $bank_height}] MY
place_one $bank_1 $bank_1_x [expr {$north_y - $bank_height}] R0
place_one $check_state $state_x [expr {$north_y - $state_height}] R0
place_one $bank_2 $bank_2_x [expr {$north_y - $bank_height}] MY
place_one $bank_3 $bank_3_x [expr {$north_y - $bank_height}] R0

# Place the edge FIFOs
# Each unit's pair stands back to back, flush south, at a third and two thirds of the core width,
# so its pins face the unit's logic on both sides.
foreach {low high centre} [list $fifo_a_low $fifo_a_high [expr {$core_x + $core_width / 3.0}] \
                                $fifo_b_low $fifo_b_high [expr {$core_x + 2.0 * $core_width / 3.0}]] {
  set low_x [expr {$centre - $fifo_width - $back_gap / 2.0}]
  place_one $low $low_x $core_y R0
  place_one $high [expr {$centre + $back_gap / 2.0}] $core_y MY
}

# Block the back gaps
# The gap between two macro backs holds no rows after the halos; a hard blockage keeps it empty in any case.
proc block_between {block left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set y_low [expr {max([$left_box yMin], [$right_box yMin])}]
  set y_high [expr {min([$left_box yMax], [$right_box yMax])}]
  odb::dbBlockage_create $block [$left_box xMax] $y_low [$right_box xMin] $y_high
}
block_between $block $check_state $bank_2
block_between $block $fifo_a_low $fifo_a_high
block_between $block $fifo_b_low $fifo_b_high

# Record the sizing for the floorplan check
odb::dbDoubleProperty_create $block sized_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block sized_macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block utilization_target $utilization
odb::dbDoubleProperty_create $block aspect_target $aspect
odb::dbDoubleProperty_create $block macro_halo_um $halo

# Tap cells
# The macro halo cuts the rows around every macro, so no standard cell sits within 2 um of one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Check that every row has a tap
# tapcell leaves rows under 14 um without taps or end caps, and no cell may be placed in such a row.
set taps_by_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_y [$row_box yMin]]} {
    foreach span [dict get $taps_by_y [$row_box yMin]] {
      if {[lindex $span 0] >= [$row_box xMin] && [lindex $span 1] <= [$row_box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend untapped [$row getName]
  }
}
if {[llength $untapped]} {
  error "floorplan: rows without a tap: $untapped"
}
stage_message "floorplan: [llength [$block getRows]] rows, each with a tap"

# Pins
source $flow_dir/pins.tcl

# Save
write_db $build/2_1_floorplan.odb


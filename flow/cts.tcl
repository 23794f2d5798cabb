# Clock tree and repair
source $::env(FLOW_DIR)/corners.tcl

# Read the placed design
# The scan stage, where it has run, leaves its database beside the placed one.
set input $build/3_place.odb
if {[file exists $build/3_2_scan.odb]} {
  set input $build/3_2_scan.odb
}
stage_message "cts: reading $input"
read_db $input
set block [ord::get_db_block]
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Check the root
# The tree starts at the clk pin on the south edge, below the check units.
set root_pin [lindex [[$block findBTerm clk] getBPins] 0]
set root_box [lindex [$root_pin getBoxes] 0]
stage_message [format "cts: root at the clk pin (%.2f, %.2f) on %s" \
  [expr {[$root_box xMin] / 1000.0}] [expr {[$root_box yMin] / 1000.0}] [[$root_box getTechLayer] getName]]

# Move the clock gates to their registers
# Placement left the check units' gates on the east edge, up to 160 um from the registers that they clock,
# and the subtree below a gate is shortest when the gate stands at the centre of its registers.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [[$gate findITerm GCLK] getNet]
  set x_sum 0
  set y_sum 0
  set count 0
  foreach sink [$sinks getITerms] {
    if {[$sink getIoType] eq "INPUT"} {
      set box [[$sink getInst] getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  set from [$gate getLocation]
  $gate setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  stage_message [format "cts: clock gate %s with %d sinks moved from (%.1f, %.1f) to (%.1f, %.1f)" [$gate getName] $count \
    [expr {[lindex $from 0] / 1000.0}] [expr {[lindex $from 1] / 1000.0}] \
    [expr {$x_sum / $count / 1000.0}] [expr {$y_sum / $count / 1000.0}]]
}

# Rebuild the scan enable tree for the moved gates
source $flow_dir/scan_enable_tree.tcl
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers that they
# talk to. Their clock pins are joined to the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clock_pins $pin [$pin getNet]
      $pin disconnect
    }
  }
}
stage_message "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Build the tree
# Clock wires are estimated on M5 (parasitics setup), and LVT buffers match the flops.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Find the leaf nets below a clock net
proc leaf_nets {net} {
  set leaves {}
  set is_leaf 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set master_name [[[$load getInst] getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output_net [[[$load getInst] findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend leaves {*}[leaf_nets $output_net]
      }
    } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
      set is_leaf 1
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own
# Each macro gets a buffer at its clock pin, fed from the nearest net two levels above the leaves of its branch
# (below its unit's clock gate for a FIFO). Pins hung on a leaf or on the net above came up to 55 ps after the
# register mean at SS, and their long wires delayed that net's own registers by up to 100 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_nets {}
foreach {pin root} $sram_clock_pins {
  set macro [$pin getInst]
  if {![dict exists $sram_nets [$macro getName]]} {
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
      set upper [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
      set upper [[[[$upper getFirstOutput] getInst] findITerm A] getNet]
      lassign [[[$upper getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $upper
        set best_distance $distance
      }
    }
    set name "clkbuf_sram_[string map {. _} [$macro getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set sram_nets [$macro getName] $net
    stage_message [format "cts: %s gets %s, fed from %s %.1f um away" [$macro getName] $name [$best getName] \
      [expr {$best_distance / 1000.0}]]
  }
  $pin connect [dict get $sram_nets [$macro getName]]
}
repair_clock_nets
detailed_placement

# Time the built tree
# The constraints are read again so that the port budgets count from the propagated clock arrivals.
set ::clock_tree_built 1
source $flow_dir/timing_setup.tcl
estimate_parasitics -placement
corner_slacks cts "after the tree"

# Repair slew, capacitance and fanout
# The margins leave room for the routed wires, which put a 97-load net of the first full pass over the slew limit.
repair_design -slew_margin 20 -cap_margin 10

# Repair setup
# The 15 ps margin is for global routing, which took 25 to 30 ps of slow-corner setup in the first runs.
repair_timing -setup -setup_margin 15 -repair_tns 50 -max_passes 6
corner_slacks cts "after setup repair"

# Repair hold
# The 15 ps margin covers most of what global routing took from fast-corner hold in the first runs (14 to 24 ps),
# and the global routing stage repairs the rest.
# The HB delay cells give the most delay for their area. The fractional sizes are barred in general because
# they crowd the pins, but these sit on short scan and SRAM input paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -max_buffer_percent 15
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
stage_message "cts: $hold_buffers hold buffers"

# Place the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
corner_slacks cts "after repair and placement"

# Report
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt
set hold_file [open $reports/4_cts_hold_buffers.txt w]
puts $hold_file $hold_buffers
close $hold_file
report_design_area

# Save
write_db $build/4_cts.odb

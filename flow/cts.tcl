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

# Take the port registers off the tree
source $flow_dir/slice_branches.tcl
set slices [slice_take_clock_pins $block]
dict for {slice pins} $slices {
  stage_message "cts: [llength $pins] clock pins of $slice taken off the tree"
}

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

# Hang far registers on a leaf of their own clock
# The tree builder can join a register that stands far from the rest of its clock's registers straight to a
# net above the leaves. In the closing pass, u_check_b.edge_column_2_reg, placed 110 um west of its unit's
# tree, hung on a net four levels above the leaves with its driver 112 um away, and its clock slew at TT was
# 116 ps against the limit of 60 ps. A register clock pin more than 40 um from its driver is moved to the leaf
# net of the same clock whose driver is nearest, where the leaf is nearer; the leaf buffers are the tree
# builder's clkbuf_leaf_N_CLOCK cells, and the clock is found by walking up the buffers to a named tree cell.
proc tree_clock_name {inst} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[regexp {^clkbuf_(?:leaf_)?[0-9_]+(?:_f)?_(.+)$} [$inst getName] -> name]} {
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}
set micron [$block getDbUnitsPerMicron]
set far_limit [expr {40 * $micron}]
set leaves_by_clock {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> name]} {
    dict lappend leaves_by_clock $name $inst
  }
}
set far_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT" || [[$sink getMTerm] getName] ne "CLK"} {
      continue
    }
    set register [$sink getInst]
    if {[string match ICG* [[$register getMaster] getName]]} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set clock [tree_clock_name $driver_inst]
    if {$clock eq "" || ![dict exists $leaves_by_clock $clock]} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach leaf [dict get $leaves_by_clock $clock] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $sink disconnect
    $sink connect [[$best findITerm Y] getNet]
    incr far_moved
    stage_message [format "cts: %s moved from %s (%.1f um away) to %s (%.1f um away)" [$register getName] \
      [$driver_inst getName] [expr {double($distance) / $micron}] [$best getName] [expr {double($best_distance) / $micron}]]
  }
}
stage_message "cts: $far_moved far register clock pins moved to a leaf"

# Buffer the clock port at its pin
# The sign-off constraints drive clk from a BUFx2, which sees every wire on the port's net. In the first run of
# the second closing pass, the tree builder and the clock net repair (whose longest wire is 151 um) left the
# port driving two roots up to 119 um away, 25.8 fF in all, and the global route's estimate gave the port
# 211 ps of slew and 90 ps of wire delay at SS. Where a load of the port stands more than 10 um from the pin,
# a BUFx12f at the pin takes the wire.
set port_net [[$block findBTerm clk] getNet]
set pin_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set pin_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set port_far 0
foreach load [$port_net getITerms] {
  lassign [[$load getInst] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > 10 * $micron} {
    set port_far 1
  }
}
if {$port_far} {
  insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clkbuf_port_clk -net_name clknet_port_clk \
    -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron + 3.0}]]
  # insert_buffer appends a number to the names that it is given, so the buffer is found as the port's load.
  set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  [[$port_buffer findITerm Y] getNet] setSigType CLOCK
  stage_message "cts: clk port buffered at its pin by [$port_buffer getName]"
}
repair_clock_nets
detailed_placement

# Give each slice its branch
set ::clock_tree_built 1
slice_hang $block $slices
detailed_placement

# Time the built tree
# The constraints are read again so that the port budgets count from the propagated clock arrivals.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints cts
corner_slacks cts "after the tree"

# Repair slew, capacitance and fanout
# The margins leave room for the routed wires, which put a 97-load net of the first full pass over the slew limit.
# Signal nets get at most 64 loads in the flow. A 96-load select net of unit B (generate_layer into the AO gates
# of generate_inverse) read 242 ps of slew on the global route's estimate and 322 to 355 ps after extraction,
# over the limit of 320 ps at every corner, because its detailed route threads the pins on the resistive low
# layers. The scan enable tree's nets have at most 45 loads. The limit is the flow's only: the sign-off
# constraints set none.
set_max_fanout 64 [current_design]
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
read_constraints cts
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

# Clock tree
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
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk wclk rclk}} {
      set known {}
      if {[dict exists $macro_pins [$inst getName]]} {
        set known [lindex [dict get $macro_pins [$inst getName]] 0]
      }
      dict set macro_pins [$inst getName] [list [concat $known $pin] [$pin getNet]]
      $pin disconnect
    }
  }
}
stage_message "cts: [dict size $macro_pins] SRAM clock roots taken off the tree"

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

# Find the root of a clock net
# The root is the first net above it that no buffer drives: a clock gate's output or the clk port.
proc clock_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Check for a register clock pin
proc is_register_clock {pin} {
  return [expr {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getName] eq "CLK"
    && ![string match ICG* [[[$pin getInst] getMaster] getName]]}]
}

# Give far groups of a gated clock a leaf of their own
# The tree builder can stand the leaf buffer of a small gated branch far from the registers that it drives. In
# the release 1.1 run the packer's issue-index registers (u_control.unload_read_address_* in that netlist),
# u_packer.active and u_packer.pending_short_0, at x 61 to 69 um, were the only registers of
# clknet_3_2__leaf_packer_clock, whose buffer stood at x 138 um, and their clock slew after routing was 76.8 ps
# at TT against the limit of 60 ps. They had not moved since placement.
# Registers more than 40 um from their leaf buffer are grouped within 30 um of each other. A group joins the
# nearest leaf of its branch within 40 um of its centre, or else gets a leaf buffer of its own at its centre.
# The registers keep their places, and a leaf left without registers goes with its dummy loads.
set micron [$block getDbUnitsPerMicron]
set far_limit [expr {40 * $micron}]
set group_span [expr {30 * $micron}]
set group_index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set root [[$gate findITerm GCLK] getNet]
  set leaves [leaf_nets $root]
  set far {}
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach sink [$leaf getITerms] {
      if {![is_register_clock $sink]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
        lappend far [list $sink $x $y $leaf]
      }
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed_sink seed_x seed_y seed_leaf
    set members {}
    set rest {}
    foreach item $far {
      lassign $item sink x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
        lappend members $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set x_sum 0
    set y_sum 0
    foreach item $members {
      incr x_sum [lindex $item 1]
      incr y_sum [lindex $item 2]
    }
    set centre_x [expr {$x_sum / [llength $members]}]
    set centre_y [expr {$y_sum / [llength $members]}]
    set near_leaf ""
    set near_distance $far_limit
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance <= $near_distance} {
        set near_leaf $leaf
        set near_distance $distance
      }
    }

    # Build the group's leaf, or join the leaf nearby
    set seed_buffer [[$seed_leaf getFirstOutput] getInst]
    lassign [$seed_buffer getLocation] seed_buffer_x seed_buffer_y
    if {$near_leaf ne ""} {
      set net $near_leaf
      set name [[[$near_leaf getFirstOutput] getInst] getName]
    } else {
      set master [$seed_buffer getMaster]
      if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      }

      # Choose the feed
      # The group is fed from the net above its leaf whose driver stands nearest to it, through one buffer for
      # each level between, spread along the way. The group keeps the depth of the other leaves, and the long
      # wire is split, which a single new leaf fed from the net above would only move to its own input.
      set feed ""
      set levels 0
      set ancestor $seed_buffer
      while {[string match BUF* [[$ancestor getMaster] getName]]} {
        set input_net [[$ancestor findITerm A] getNet]
        if {[$input_net getFirstOutput] eq "NULL"} {
          break
        }
        set ancestor [[$input_net getFirstOutput] getInst]
        incr levels
        lassign [$ancestor getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$feed eq "" || $distance < $feed_distance} {
          set feed $input_net
          set feed_levels $levels
          set feed_distance $distance
          set feed_x $x
          set feed_y $y
        }
      }
      if {$feed eq ""} {
        set feed $seed_leaf
        set feed_levels 1
        lassign [$seed_buffer getLocation] feed_x feed_y
      }

      # Place the buffers from the feed to the group's centre
      set net $feed
      for {set step 1} {$step <= $feed_levels} {incr step} {
        set suffix [expr {$step < $feed_levels ? "group_${group_index}_feed_${step}" : "group_${group_index}"}]
        append suffix _[$root getName]
        set buffer [odb::dbInst_create $block $master clkbuf_$suffix]
        set output [odb::dbNet_create $block clknet_$suffix]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$feed_x + ($centre_x - $feed_x) * $step / $feed_levels - [$master getWidth] / 2}] \
          [expr {$feed_y + ($centre_y - $feed_y) * $step / $feed_levels}]
        $buffer setPlacementStatus PLACED
        set net $output
      }
      set name [$buffer getName]
      incr group_index
      lappend leaves $net
    }
    set old_leaves {}
    set moved 0
    foreach item $members {
      set sink [lindex $item 0]
      set leaf [lindex $item 3]
      if {$leaf ne $net} {
        dict set old_leaves [$leaf getName] $leaf
        $sink disconnect
        $sink connect $net
        incr moved
      }
    }
    stage_message [format "cts: %d of %d registers of %s at (%.1f, %.1f) moved from %s at (%.1f, %.1f) to %s%s" \
      $moved [llength $members] [$root getName] [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}] \
      [$seed_leaf getName] [expr {double($seed_buffer_x) / $micron}] [expr {double($seed_buffer_y) / $micron}] $name \
      [expr {$near_leaf eq "" ? ", a new leaf fed from [$feed getName], [expr {$feed_levels - 1}] feed buffers between" : ", the leaf nearby"}]]

    # Remove the leaves left without registers
    dict for {leaf_name leaf} $old_leaves {
      set loads {}
      set others 0
      foreach pin [$leaf getITerms] {
        if {[$pin getIoType] ne "INPUT"} {
          continue
        }
        set output_pin [[$pin getInst] findITerm Y]
        if {$output_pin ne "NULL" && [$output_pin getNet] eq "NULL"} {
          lappend loads [$pin getInst]
        } else {
          incr others
        }
      }
      set driver [[$leaf getFirstOutput] getInst]
      if {$others > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      foreach load $loads {
        odb::dbInst_destroy $load
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf
      set leaves [lsearch -all -inline -not -exact $leaves $leaf]
      stage_message "cts: leaf $leaf_name removed with [llength $loads] dummy loads"
    }
  }
}

# Hang far registers on a leaf of their own clock
# The tree builder can join a register that stands far from the rest of its clock's registers straight to a
# net above the leaves. In the closing pass, u_check_b.edge_column_2_reg, placed 110 um west of its unit's
# tree, hung on a net four levels above the leaves with its driver 112 um away, and its clock slew at TT was
# 116 ps against the limit of 60 ps. A register clock pin more than 40 um from its driver is moved to the leaf
# net below the same root whose driver is nearest, where the leaf is nearer. The leaves are found by walking
# the tree from its root, because their buffers are named clkbuf_leaf_N_CLOCK where the builder clustered the
# sinks and clkbuf_L_N__f_CLOCK at the last level of an H-tree where it did not.
set leaves_by_root {}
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
    if {![is_register_clock $sink]} {
      continue
    }
    set register [$sink getInst]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set root [clock_root $net]
    if {![dict exists $leaves_by_root [$root getName]]} {
      set drivers {}
      foreach leaf [leaf_nets $root] {
        lappend drivers [[$leaf getFirstOutput] getInst]
      }
      dict set leaves_by_root [$root getName] $drivers
    }
    set best ""
    set best_distance $distance
    foreach leaf [dict get $leaves_by_root [$root getName]] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best eq ""} {
      stage_message [format "cts: %s stays on %s (%.1f um away), no leaf of %s is nearer" [$register getName] \
        [$net getName] [expr {double($distance) / $micron}] [$root getName]]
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

# Rework the tree
# The tree builder stands the buffers above the leaves on its own grid, up to 89 um from the leaf buffers that
# they drive, so those leaves saw up to 244 ps of input transition at TT in release 1.3. Each buffer moves to the
# centre of its loads, a wire still too long gets a repeater, and the early stages above the leaves are delayed
# to the latest register by measured arrival.
source $flow_dir/tree_balance.tcl
set ::clock_tree_built 1
set clock_root_net [[$block findBTerm clk] getNet]
tree_remove_delay_chains $block
tree_rebuild_upper $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
tree_use_fast_cells $block
tree_centre_buffers $block $clock_root_net
set repeaters [tree_repeat_long_nets $block $clock_root_net [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] 70]
stage_message "cts: $repeaters repeaters on long clock nets"
tree_centre_buffers $block $clock_root_net
detailed_placement
estimate_parasitics -placement
tree_report_slews $block "after centring"
tree_balance $block $clock_root_net [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 4
detailed_placement
estimate_parasitics -placement
tree_report_slews $block "after balancing"

# Give each slice its branch
slice_hang $block $slices
detailed_placement

# Hang the SRAMs by measured arrival
tree_hang_macros $block $macro_pins [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
detailed_placement

# Stitch the chains through the tree
source $flow_dir/scan_restitch.tcl
scan_restitch $block $build
detailed_placement
write_db $build/4_cts_tree.odb

# Spare cells
# A later change of function must be made in metal alone, so the base layers carry spare cells: clusters of
# gates, delay cells of the hold repair's kind and one scan flop, each placed, powered and tied, driving
# nothing. They go in after global placement, so that detailed placement legalizes them with the rest, and
# before the tree and the stitching, which take the spare flops in like any other register.
source $::env(FLOW_DIR)/platform.tcl
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Read the spare table
# Each line names a cell of the cluster, its role and its master.
proc read_spare_table {path} {
  set cells {}
  set file [open $path]
  set header 1
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {$header} {
      set header 0
      continue
    }
    lassign [split $line "\t"] kind role master
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "spares: no master $master in the libraries"
    }
    lappend cells [list $kind $role $master]
  }
  close $file
  return $cells
}
set spare_cells [read_spare_table $flow_dir/spare_table.tsv]

# Cluster spacing
# Every placed cell must have a cluster within 20 um. The clusters' centres stand at most 14 um from every row
# point, which leaves 6 um for legalization to spread a cluster. The grid pitch is 22 um (a node covers 15.6 um
# to a square's corner), and the row points that it misses get a node of their own.
set grid_pitch [expr {22.0 * $micron}]
set reach [expr {14.0 * $micron}]
set channel_step [expr {15.0 * $micron}]
set mouth_depth [expr {6.0 * $micron}]
set core [$block getCoreArea]

# Find the macros and the channels between them
# A channel is a gap of 8 to 30 um between two macros that overlap by at least 20 um across it; the back-to-back
# pairs, 4 um apart, hold no rows. Each channel gets a column of clusters on its centre line, at most 15 um apart,
# and one at its south mouth, so that the shortest channel (the check state's, 47 um) holds five clusters.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach west $macro_boxes {
  lassign $west west_name wx0 wy0 wx1 wy1
  foreach east $macro_boxes {
    lassign $east east_name ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    set low [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$gap >= 8 * $micron && $gap <= 30 * $micron && $high - $low >= 20 * $micron} {
      lappend channels [list $west_name $east_name $wx1 $low $ex0 $high]
    }
  }
}
if {[llength $channels] != 3} {
  error "spares: [llength $channels] macro channels found, the floorplan has three"
}

# Sample the rows
# Points every 2 um along every eighth row stand for the places where a cell can sit.
set points {}
set row_index 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  if {[incr row_index] % 8 != 1} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $micron}]} {$x < [$box xMax]} {incr x [expr {2 * $micron}]} {
    lappend points [list $x $y]
  }
}

# Check for a point inside a channel or its mouth
proc in_channel {x y} {
  global channels mouth_depth
  foreach channel $::channels {
    lassign $channel west east x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - 2 * $mouth_depth} {
      return 1
    }
  }
  return 0
}

# Place the nodes
# The channel columns first, then the grid outside the channels: a grid node off the rows moves to the nearest
# row point within half a pitch, or is dropped.
set nodes {}
foreach channel $channels {
  lassign $channel west east x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set count [expr {int(ceil(double($y1 - $y0) / $channel_step))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend nodes [list $x [expr {$y0 + ($y1 - $y0) * (2 * $index + 1) / (2 * $count)}] channel]
  }
  lappend nodes [list $x [expr {$y0 - $mouth_depth}] mouth]
}
set channel_nodes [llength $nodes]
for {set gy [expr {[$core yMin] + $grid_pitch / 2}]} {$gy < [$core yMax]} {set gy [expr {$gy + $grid_pitch}]} {
  for {set gx [expr {[$core xMin] + $grid_pitch / 2}]} {$gx < [$core xMax]} {set gx [expr {$gx + $grid_pitch}]} {
    if {[in_channel $gx $gy]} {
      continue
    }
    set best ""
    set best_distance [expr {$grid_pitch / 2}]
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($px - $gx, $py - $gy)}]
      if {$distance <= $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best ne "" && ![in_channel {*}$best]} {
      lappend nodes [list {*}$best grid]
    }
  }
}
set grid_nodes [expr {[llength $nodes] - $channel_nodes}]

# Cover the row points that the grid misses
# Each point beyond reach of every node, taken in row order, gets a node of its own.
set uncovered {}
foreach point $points {
  lassign $point px py
  set near 0
  foreach node $nodes {
    if {hypot([lindex $node 0] - $px, [lindex $node 1] - $py) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend uncovered $point
  }
}
set added_nodes 0
foreach point $uncovered {
  lassign $point px py
  set near 0
  foreach node [lrange $nodes end-$added_nodes end] {
    if {hypot([lindex $node 0] - $px, [lindex $node 1] - $py) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend nodes [list $px $py fill]
    incr added_nodes
  }
}
stage_message [format "spares: %d clusters, %d in %d channel columns with their mouths, %d on the %.0f um grid, %d on row points the grid missed" \
  [llength $nodes] $channel_nodes [llength $channels] $grid_nodes [expr {$grid_pitch / $micron}] $added_nodes]

# Find the nets that the spare flops join
# The flops take the ungated clock at the clk port's net and the scan enable behind its input buffer, as every
# other scan flop does before the tree stage.
set clock_net [[$block findBTerm clk] getNet]
set scan_port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $scan_port_loads] != 1} {
  error "spares: the scan_en port drives [llength $scan_port_loads] pins, not one input buffer"
}
set scan_enable_net [[[[lindex $scan_port_loads 0] getInst] findITerm Y] getNet]

# Build the clusters
# The cells of a cluster stand side by side on two rows at its node; detailed placement legalizes them. Every
# signal input is tied to the cluster's tie cell, except the flop's clock, scan enable and scan input, whose
# scan input has a tie of its own until the chains are stitched, as at the scan swap. Outputs stay open.
# Gates, delay cells and ties are dont_touch; the flop stays free, because the tree builder must buffer it.
# Nets are named apart from the cells (spare_N_tie_net for spare_N_tie): a netlist that gives a cell and a net
# one name does not read in Verilog, and the first release run of release 1.5 failed there in every item that
# reads the final netlist (and in its parasitics, whose tie nets it could not match).
set row_height [[$db findMaster INVx1_ASAP7_75t_L] getHeight]
set counts {gate 0 delay 0 flop 0 tie 0}
set untouchable {}
set tie_nets {}
set area 0.0
set cluster 0
foreach node $nodes {
  lassign $node node_x node_y
  set tie_net [odb::dbNet_create $block "spare_${cluster}_tie_net"]
  lappend tie_nets $tie_net
  set offsets {0 0}
  set members {}
  foreach cell $spare_cells {
    lassign $cell kind role master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
    set line [expr {[llength $members] % 2}]
    set x [expr {$node_x + [lindex $offsets $line]}]
    lset offsets $line [expr {[lindex $offsets $line] + [$master getWidth]}]
    $inst setLocation [expr {int($x)}] [expr {int($node_y + $line * $row_height)}]
    $inst setPlacementStatus PLACED
    lappend members $inst
    dict incr counts $role
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {$role eq "tie"} {
      [$inst findITerm L] connect $tie_net
      lappend untouchable $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable_net }
        SI {
          set scan_tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "scan_tie_spare_$cluster"]
          set scan_tie_net [odb::dbNet_create $block "scan_tie_spare_${cluster}_net"]
          [$scan_tie findITerm L] connect $scan_tie_net
          $iterm connect $scan_tie_net
          $scan_tie setLocation [expr {int($x)}] [expr {int($node_y + $line * $row_height)}]
          $scan_tie setPlacementStatus PLACED
        }
        default { $iterm connect $tie_net }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
          && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
    if {$role ne "flop"} {
      lappend untouchable $inst
    }
  }
  incr cluster
}

# Connect the supplies, then mark the spares and their tie nets dont_touch
# global_connect leaves the supply pins of a dont_touch cell open, so it runs first: in the first release run
# of release 1.5, which marked them before, sign-off's grid check found 2,522 supply pins of spares on no net.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
stage_message [format "spares: %d gates, %d delay cells, %d flops and %d ties, %.1f um2" \
  [dict get $counts gate] [dict get $counts delay] [dict get $counts flop] [dict get $counts tie] $area]

# Save
write_db $build/3_1_spares.odb

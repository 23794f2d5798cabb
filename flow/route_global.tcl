# Global routing
source $::env(FLOW_DIR)/corners.tcl
read_db $build/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Reduce the layer capacities
# M2 carries the cell pins' access and most short nets, and the bank channels crowd M3 and M4 at their mouths.
# Upper layers keep most of their tracks for the long runs between the banks and the check units.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Route
set reports $build/reports
file mkdir $reports
stage_message "global route: routing"
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_grt_congestion.rpt \
  -allow_congestion \
  -verbose

# Check antennas
# The kit's technology LEF gives no antenna rule, so this check finds nothing to repair.
check_antennas -report_file $reports/5_1_grt_antennas.txt

# Measure the clock nets' routes
# Each clock net's length is the sum of its route guides along their length, less the crossing gcell. In release
# 1.4 the repair's incremental routing rerouted unit A's top clock net round bank 2 (115.3 ps of transition at
# TT after routing), so the lengths are taken before the repair and after it.
proc clock_route_lengths {block} {
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set total 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      incr total [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    dict set lengths [$net getName] [expr {double($total) / [$block getDbUnitsPerMicron]}]
  }
  return $lengths
}
set clock_lengths_before [clock_route_lengths $block]

# Hold the clock tree's cells and registers in place through the repair
# The incremental route reroutes the nets of every cell that legalization moves. With the tree's buffers and
# gates fixed, their nets keep their routes, and so do the leaf nets where the registers are fixed too. A
# register that the repair resized stays free, since a wider cell fixed in place could not be legalized. In
# the first trial with the tree cells alone fixed, 782 of 1,709 clock nets were routed anew, leaves whose
# registers had moved, one from 35.3 to 84.4 um.
proc clock_cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        break
      }
    }
  }
  return $masters
}
proc hold_clock_cells {block masters status} {
  set count 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED FIRM} || [[$inst getMaster] getName] ne $master} {
      continue
    }
    $inst setPlacementStatus $status
    incr count
  }
  return $count
}

# Time the routed estimate
estimate_parasitics -global_routing
read_constraints "global route"
corner_slacks "global route" "before repair"

# Repair on the routed estimate
# The wires are longer than the placement estimate, mostly on the check units' regeneration paths. Slews keep
# a margin for extraction. With a margin of 30% the repair ended worse than it began in one run (setup at SS
# from -45.5 to -59.4 ps, hold at FF from -7.2 to -33.9 ps), so the margin stays at 15%.
# Hold keeps 15 ps of margin, because rerouting the repaired nets cost up to 12 ps of fast-corner hold.
set before_repair [llength [$block getInsts]]
set clock_masters [clock_cell_masters $block]
global_route -start_incremental
# Signal nets keep at most 64 loads, as at the tree stage.
set_max_fanout 64 [current_design]
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 50 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
move_off_macros "global route"
set held [hold_clock_cells $block $clock_masters FIRM]
detailed_placement
hold_clock_cells $block $clock_masters PLACED
stage_message "global route: $held of [dict size $clock_masters] clock cells and registers held in place through legalization"
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_incremental.rpt
estimate_parasitics -global_routing
read_constraints "global route"
corner_slacks "global route" "after repair"

# Repair hold again on the rerouted estimate
# The incremental route reroutes the nets of the cells that the repair added or moved, clock nets among them.
# In a trial on the closing pass's placement it took fast-corner hold from +15.0 ps at the end of the repair
# to -21.0 ps, through leaf clock nets whose wires from their parents grew (a leaf buffer's input wire of 70 ps
# at FF). Up to two further rounds repair hold on the new estimate while fast-corner hold is under 5 ps.
for {set round 1} {$round <= 2 && [sta::worst_slack -corner fast -min] < 5} {incr round} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 15 -max_buffer_percent 5
  move_off_macros "global route"
  hold_clock_cells $block $clock_masters FIRM
  detailed_placement
  hold_clock_cells $block $clock_masters PLACED
  global_route -end_incremental
  estimate_parasitics -global_routing
  corner_slacks "global route" "after hold round $round"
}
stage_message "global route: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair"

# Report the clock nets' routes before and after the repair
set clock_lengths_after [clock_route_lengths $block]
set file [open $reports/5_1_grt_clock_lengths.tsv w]
puts $file "net\tbefore_um\tafter_um\tchange_um"
set changed 0
set longer 0
set growth {}
dict for {name after} $clock_lengths_after {
  set before [expr {[dict exists $clock_lengths_before $name] ? [dict get $clock_lengths_before $name] : 0.0}]
  puts $file [format "%s\t%.2f\t%.2f\t%+.2f" $name $before $after [expr {$after - $before}]]
  if {abs($after - $before) > 0.005} {
    incr changed
  }
  if {$after - $before > 0.005} {
    incr longer
    lappend growth [list [expr {$after - $before}] $name $before $after]
  }
}
close $file
stage_message [format "global route: %d clock nets, %d routed anew by the repair, %d of them longer" \
  [dict size $clock_lengths_after] $changed $longer]
foreach item [lrange [lsort -real -decreasing -index 0 $growth] 0 4] {
  lassign $item change name before after
  stage_message [format "global route: clock net %s from %.1f to %.1f um" $name $before $after]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold_paths.txt

# Save
write_db $build/5_1_grt.odb

# Draw the congestion map
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} $reports/5_1_grt_congestion.png
stage_message "global route: congestion picture written to $reports/5_1_grt_congestion.png"

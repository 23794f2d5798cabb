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
global_route -start_incremental
# Signal nets keep at most 64 loads, as at the tree stage.
set_max_fanout 64 [current_design]
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 50 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
move_off_macros "global route"
detailed_placement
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
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  corner_slacks "global route" "after hold round $round"
}
stage_message "global route: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold_paths.txt

# Save
write_db $build/5_1_grt.odb

# Draw the congestion map
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} $reports/5_1_grt_congestion.png
stage_message "global route: congestion picture written to $reports/5_1_grt_congestion.png"

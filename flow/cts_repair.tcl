# Clock tree repair
# The repairs run in a session of their own on the tree's database: in one session with the tree's many
# connection changes, repair_design stopped with a segmentation fault in the timer's network (dbNetwork::net).
source $::env(FLOW_DIR)/corners.tcl
read_db $build/4_cts_tree.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Time the built tree
# The constraints are read again so that the port budgets count from the propagated clock arrivals.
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

# Check the clock slew at TT
# Routing added 16 to 21 ps at TT to the worst register clock pin between this estimate and extraction in
# earlier runs, so the tree stops at 38 ps on its estimate to keep the routed tree within the limit of 60 ps.
# The clock gates hang on the long shared nets of the macro tree, which read higher here than after extraction
# (41.2 against 33.0 ps at u_config_clock_gate.u_icg in the release 1.1 run), so their pins and the macros' are
# reported only, and the ECO stage holds every clock pin to the limit on the extracted wires.
source $flow_dir/clock_slew.tcl
estimate_parasitics -placement -spef_file $build/4_cts_estimate.spef
add_typical_scene $build/4_cts_estimate_slow.spef
file delete $build/4_cts_estimate_slow.spef $build/4_cts_estimate_fast.spef
set tree_slew_limit 38
set slews [typical_clock_slews]
report_clock_slews cts $slews
set over [clock_slews_over $slews $tree_slew_limit register]
stage_message "cts: [llength $over] register clock pins over $tree_slew_limit ps at TT on the estimate"
foreach item [lrange $over 0 9] {
  lassign $item slew pin
  stage_message [format "cts: clock slew %.1f ps at %s on %s" $slew [get_full_name $pin] \
    [get_full_name [get_nets -of_objects $pin]]]
}
if {[llength $over] > 0} {
  error "cts: [llength $over] register clock pins over $tree_slew_limit ps at TT on the estimate"
}

# Save
write_db $build/4_cts.odb
write_verilog $build/4_cts.v

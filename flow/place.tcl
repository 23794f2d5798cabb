# Detailed placement and repair
source $::env(FLOW_DIR)/platform.tcl
read_db $build/3_1_global_place.odb
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
detailed_placement

# Repair setup
# The pass limits keep this stage to about a quarter of an hour on the full design.
repair_timing -setup -repair_tns 20 -max_passes 4
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/3_place_wns.txt
report_tns > $reports/3_place_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt
report_design_area
stage_message "place: [string trim [exec cat $reports/3_place_wns.txt]], [string trim [exec cat $reports/3_place_tns.txt]]"

# Save
write_db $build/3_place.odb
write_verilog $build/3_place.v

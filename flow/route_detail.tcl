# Detailed routing
source $::env(FLOW_DIR)/platform.tcl
read_db $build/5_1_grt.odb
source $flow_dir/parasitics.tcl

# Route signals on M2 to M7
# The guides of global routing are stored in the database, and the layers come from the parasitics setup.
# M1 holds only the cells' own pins and rails.
set reports $build/reports
file mkdir $reports
stage_message "detailed route: routing"
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1

# Check the result
# The kit's technology LEF gives no antenna rule, so this check finds nothing to repair.
check_antennas -report_file $reports/5_2_route_antennas.txt
if {![design_is_routed]} {
  error "detailed route: some nets are not routed"
}
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/5_2_route_drc.rpt]]
}
stage_message "detailed route: $violations violations left"
report_design_area

# Save
write_db $build/5_2_route.odb

# Detailed placement and repair
source $::env(FLOW_DIR)/platform.tcl
read_db $build/3_1_spares.odb
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl
estimate_parasitics -placement

# Move the output buffers to their pins
# The timing models of the hand-off views leave out the wire between an output buffer and its pin, and global
# placement had left some output buffers 40 to 50 um inside, beside their logic. At the pin that wire is short.
# Input buffers stay beside their logic: moved to the pins, m_axis_tready's drove a 40 um wire into the
# control and missed setup by 45 ps at global routing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![string match output* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved
  }
}
detailed_placement
stage_message "place: $moved output buffers moved to their pins"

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

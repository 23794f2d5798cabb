# Clock tree report at one corner
source $::env(FLOW_DIR)/corners.tcl
if {[llength $corners] != 1} {
  error "clock report: CORNERS must name exactly one corner, not '$corners'"
}
set corner $corners
set stage $::env(CLOCK_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Read the extracted parasitics where the stage has them
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
stage_message "clock report: clock tree of $stage at the $corner corner, $parasitics"

# Collect the register clock arrivals
# Clock gates and SRAMs are left out of the register figures, and each SRAM clock pin is listed apart.
set late {}
set early {}
set names {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell_name] || [string match fake* $cell_name]} {
    continue
  }
  lappend late [get_property $pin arrival_max_rise]
  lappend names [get_full_name $pin]
  lappend early [get_property $pin arrival_min_rise]
}
if {[llength $late] == 0} {
  error "clock report: no register clock pin found"
}

# Reduce them to insertion delay and skew
set count [llength $late]
set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
set late_min [tcl::mathfunc::min {*}$late]
set late_max [tcl::mathfunc::max {*}$late]
set early_min [tcl::mathfunc::min {*}$early]
set early_max [tcl::mathfunc::max {*}$early]

# Write the report
set report [open $build/reports/${stage}_clock_$corner.txt w]
puts $report "corner $corner, $stage database, $parasitics"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $report [format "registers %d" $count]
puts $report [format "insertion delay late: min %.1f ps, mean %.1f ps, max %.1f ps" $late_min $late_mean $late_max]
puts $report [format "insertion delay early: min %.1f ps, max %.1f ps" $early_min $early_max]
puts $report [format "skew (late max - late min) %.1f ps" [expr {$late_max - $late_min}]]
puts $report "earliest register [lindex $names [lsearch -exact -real $late $late_min]]"
puts $report "latest register [lindex $names [lsearch -exact -real $late $late_max]]"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "SRAM %s late arrival %.1f ps, %+.1f ps from the register mean" \
      [get_full_name $pin] $arrival [expr {$arrival - $late_mean}]]
  }
}
close $report

# Port timing of the block at one corner
source $::env(FLOW_DIR)/corners.tcl
if {[llength $corners] != 1} {
  error "views check: CORNERS must name exactly one corner, not '$corners'"
}
set corner $corners
read_db $build/6_final.odb

# Refer the port delays to the clock pin
# The timing models are characterized from the clock edge at the clk pin, so the copy of the model
# constraints that is read here drops the reference to the mean register arrival.
set file [open $build/6_final_model.sdc]
set text [read $file]
close $file
if {[regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text] == 0} {
  error "views check: no at_mean_arrival in $build/6_final_model.sdc"
}
set reference_sdc $build/reports/views_block_$corner.sdc
set file [open $reference_sdc w]
puts -nonewline $file $text
close $file
read_sdc $reference_sdc
set_propagated_clock [all_clocks]

# Read the parasitics after the constraints, as the timing models do
source $flow_dir/parasitics.tcl
read_spef $build/6_final.spef

# Launch and capture every port at the clock edge
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set clock [get_clocks clk]
set period [get_property $clock period]
set clock_source [get_full_name [get_property $clock sources]]

# Record the slacks of every port
proc port_slacks {table condition} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $::clock_source} {
      continue
    }
    set line [list port $condition $name [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend line [get_property $port $property]
    }
    puts $table [join $line "\t"]
  }
}

# Record the insertion delay of the registers
proc insertion {table condition} {
  set late {}
  set early {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts $table [join [list clock $condition [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]] "\t"]
}

# Measure with the constraints' derates and uncertainty
set table [open $build/reports/views_block_$corner.tsv w]
puts $table [join [list corner $corner $period [mean_clock_arrival clk]] "\t"]
port_slacks $table signoff
insertion $table signoff

# Measure again as the timing model does
# write_timing_model applies neither the derates nor the clock uncertainty of the constraints.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
port_slacks $table model
insertion $table model
close $table
stage_message "views check: port timing of the block at the $corner corner in $build/reports/views_block_$corner.tsv"

# Parent of the block on its timing model
read_liberty $::env(LIBERTY)
read_verilog $::env(PARENT)
link_design $::env(PARENT_TOP)

# Launch and capture every port at the clock edge
# The clock reaches each instance through an ideal wire, so the model's arcs are all that is timed.
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load $::env(LOAD) [all_outputs]

# Record the slacks at every instance pin
set table [open $::env(RESULT) w]
puts $table [join [list corner parent $::env(PERIOD) 0] "\t"]
set count 0
foreach instance [get_cells *] {
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || $name in {VDD VSS}} {
      continue
    }
    set line [list pin [get_full_name $instance] $name $direction]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend line [get_property $pin $property]
    }
    puts $table [join $line "\t"]
    incr count
  }
}
close $table
puts "views: parent timed at [llength [get_cells *]] instances, $count pins"

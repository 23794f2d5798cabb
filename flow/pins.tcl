# Pin placement
# The input stream enters from the west, the output stream leaves to the east, and the clock, reset and
# test pins sit on the south edge next to the reset synchronizer and the scan chain ends.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names s_axis_*]
set_io_pin_constraint -region right:* -pin_names [port_names m_axis_*]
set_io_pin_constraint -region bottom:* -pin_names [concat [port_names {clk rst_n test_mode}] [port_names scan_*]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 1

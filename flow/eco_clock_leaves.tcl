# Feed late port-register leaves from higher in their branch
# Sign-off holds every register on a port path within 5% of the period (44.45 ps) of the mean register arrival
# at each corner. In the second closing pass, the packer's clock gate stands east of the middle of the die,
# and two of its leaves, one 80 um west of it (the ten u_control.unload_read_address registers, which
# m_axis_tready reaches) and one 47 um west (u_packer.active), hung on the gate's second buffer level over long
# wires. On the extracted wires their registers came 73.7 ps and 59.6 ps after the mean at SS. A leaf with a
# port register more than 30 ps after the mean at either corner gets a BUFx12f of its own, placed at the driver
# of a net higher in its branch (no higher than the output of its clock gate or of the tree's first buffer)
# and fed from that net, so that the long wire hangs on a buffer with a single load instead of on a loaded
# level of the tree. The net is the lowest one whose estimated gain brings the registers within 20 ps of the
# mean; the estimate is the difference in arrival between the two nets' drivers, less 25 ps for the new buffer.

# Registers on port paths, as in mode func: scan_en and test_mode are held at 0 for the search
proc port_registers {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 5000 -endpoint_path_count 1]
      set points [lmap path $paths {get_property $path endpoint}]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 5000 -endpoint_path_count 5000 \
        -unique_paths_to_endpoint]
      set points [lmap path $paths {get_property $path startpoint}]
    }
    foreach point $points {
      if {![get_property $point is_port]} {
        dict set found [get_full_name [$point instance]] 1
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $found
}

# Arrival of a pin's rising clock at the slow corner, in ps
proc slow_clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found clk slow] * 1e12}]
}

proc feed_late_port_leaves {late_limit_ps target_ps buffer_delay_ps} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set registers [port_registers]
  lassign [::clock_arrival::measure clk] clock_name latencies means
  set late_leaves {}
  set port_count 0
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} {
      continue
    }
    incr port_count
    set offset -1e9
    dict for {corner time} $corners {
      set offset [expr {max($offset, ($time - [dict get $means $corner]) * 1e12)}]
    }
    if {$offset <= $late_limit_ps} {
      continue
    }
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set leaf_name [$leaf_net getName]
    if {![dict exists $late_leaves $leaf_name] || [dict get $late_leaves $leaf_name] < $offset} {
      dict set late_leaves $leaf_name $offset
    }
    stage_message [format "eco: port register %s %.1f ps after the mean on %s" $name $offset $leaf_name]
  }
  stage_message "eco: $port_count port registers, [dict size $late_leaves] leaves with one more than $late_limit_ps ps late"
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set index 0
  dict for {leaf_name offset} $late_leaves {
    set leaf_net [$block findNet $leaf_name]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set leaf_input [$leaf_buffer findITerm A]
    # Walk up the branch: each buffer's input net is a candidate, up to the clock gate or the tree's first buffer
    set current_driver [[[$leaf_input getNet] getFirstOutput] getInst]
    set current_arrival [slow_clock_arrival "[$current_driver getName]/[[[[$leaf_input getNet] getFirstOutput] getMTerm] getName]"]
    set chosen ""
    set driver $current_driver
    while {[string match BUF* [[$driver getMaster] getName]] && ![string match clkbuf_port_* [$driver getName]]
           && ![string match delaybuf_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      set upper_output [$net getFirstOutput]
      set upper [$upper_output getInst]
      set gain [expr {$current_arrival - [slow_clock_arrival "[$upper getName]/[[$upper_output getMTerm] getName]"] \
        - $buffer_delay_ps}]
      set chosen [list $net $upper $gain]
      if {$offset - $gain <= $target_ps || ![string match BUF* [[$upper getMaster] getName]]} {
        break
      }
      set driver $upper
    }
    if {$chosen eq "" || [lindex $chosen 2] <= 0} {
      stage_message "eco: no higher net for $leaf_name"
      continue
    }
    lassign $chosen net upper gain
    set name "clkbuf_port_leaf_$index"
    incr index
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    $leaf_input disconnect
    $leaf_input connect $new_net
    [$buffer findITerm Y] connect $new_net
    lassign [$upper getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    stage_message [format "eco: %s fed by %s from %s (driver %s, %.1f um from the leaf), estimated %.1f ps earlier" \
      $leaf_name $name [$net getName] [$upper getName] [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $micron}] $gain]
  }
  return $index
}

# Port register clock branches
# Every register of a stream slice is a port register, as is the reset synchronizer's first stage, and sign-off
# holds each one within 5% of the period (44.45 ps) of the register mean. The second stage shares the first
# stage's branch, so the path between them sees only local skew. They are taken off the tree before it is
# built, and each group gets a branch of its own at its edge: a root buffer at the group's centre and leaf buffers
# along the strip, fed from a nearby ungated tree net whose arrival puts the group nearest the target. Routing
# moved port registers up to 39 ps later against the mean than the placement estimate read, so the target is
# 18 ps before the mean. The synchronizer pair aims at 10 ps before it, so that it does not set the early end of
# the tree and still keeps room under the port bound.
set slice_targets_ps {u_input_slice -18.0 u_output_slice -18.0 u_reset_sync -10.0}
set slice_reach 60
set slice_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slice_leaf_size 20
set slice_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set slice_root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# Take the slice clock pins off the tree
proc slice_take_clock_pins {block} {
  set slices {}
  foreach inst [$block getInsts] {
    # The output slice's first slot takes the names of the output ports that it drives
    if {[regexp {^u_reset_sync\.stage_(first|second)_reg$} [$inst getName]]} {
      set slice u_reset_sync
    } elseif {![regexp {^(u_input_slice|u_output_slice|m_axis)[._]} [$inst getName] -> slice]
        || ![[$inst getMaster] isSequential]} {
      continue
    }
    set slice [string map {m_axis u_output_slice} $slice]
    set pin [$inst findITerm CLK]
    dict lappend slices $slice $pin
    $pin disconnect
  }
  return $slices
}

# List the ungated tree nets with their drivers
# The walk starts at the clk port and passes buffers only, so no candidate lies behind a clock gate.
proc slice_taps {block} {
  set taps {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend taps [list $output $inst]
        lappend pending $output
      }
    }
  }
  return $taps
}

# Read the mean offset of a slice's registers
proc slice_mean_offset_ps {pins} {
  lassign [::clock_arrival::measure clk] name arrivals means
  set sum 0.0
  set count 0
  foreach pin $pins {
    set sta_pin [get_pins "[[$pin getInst] getName]/CLK"]
    if {![dict exists $arrivals $sta_pin]} {
      continue
    }
    set sum [expr {$sum + [dict get $arrivals $sta_pin slow] - [dict get $means slow]}]
    incr count
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# Place a buffer at the centre of some pins
proc slice_centre {pins} {
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]]
}

proc slice_buffer {block master name pins} {
  set buffer [tree_add_buffer $block $master $name ${name}_net]
  set net [[$buffer findITerm Y] getNet]
  foreach pin $pins {
    $pin connect $net
  }
  lassign [slice_centre $pins] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Build a slice's branch
# The leaves split the strip by height into groups of at most slice_leaf_size registers.
proc slice_build {block slice pins} {
  global slice_leaf_size slice_leaf_master slice_root_master
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $pins]
  set groups [expr {([llength $sorted] + $slice_leaf_size - 1) / $slice_leaf_size}]
  set leaf_inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $sorted] / $groups}]
    set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
    set leaf [slice_buffer $block $slice_leaf_master "clkbuf_${slice}_leaf_$group" [lrange $sorted $first $last]]
    lappend leaf_inputs [$leaf findITerm A]
  }
  return [slice_buffer $block $slice_root_master "clkbuf_${slice}_root" $leaf_inputs]
}

# Find how far a tap net runs from the branch root
# The root joins the net's route near the net's pin that is nearest to it.
proc slice_tap_distance {net root} {
  lassign [$root getLocation] root_x root_y
  set nearest ""
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $root} {
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {$nearest / 1000.0}]
}

# Join a branch root to a tap
# The first repeater stands at the tap net's nearest pin, so that the branch adds only a short stub to the tap
# net, and one more stands every reach along the way. They are built before the branch is measured, so that
# the root input stays within the transition aim and the measured offset includes them. Delay buffers at the root then set the aim. The result is the number of repeaters and the
# distance from the tap.
proc slice_connect {block slice root tap delays} {
  global slice_reach slice_root_master slice_delay_master
  set input [$root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_${slice}_feed_*" [$inst getName]] || [string match "clkbuf_${slice}_delay_*" [$inst getName]]} {
      set feed_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $feed_net
    }
  }
  set distance [slice_tap_distance $tap $root]
  set count [expr {int(ceil($distance / $slice_reach))}]
  set result [list $count $distance]
  lassign [$root getLocation] root_x root_y
  set nearest ""
  foreach pin [$tap getITerms] {
    lassign [[$pin getInst] getLocation] x y
    set pin_distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$nearest eq "" || $pin_distance < $nearest} {
      set nearest $pin_distance
      set near_x $x
      set near_y $y
    }
  }
  set net $tap
  set stages {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index - 1) / $count}]
    lappend stages [list feed_$index $slice_root_master [expr {round($near_x + ($root_x - $near_x) * $fraction)}] \
      [expr {round($near_y + ($root_y - $near_y) * $fraction)}]]
  }
  for {set index 1} {$index <= $delays} {incr index} {
    lappend stages [list delay_$index $slice_delay_master $root_x $root_y]
  }
  foreach stage $stages {
    lassign $stage suffix master x y
    set buffer [tree_add_buffer $block $master "clkbuf_${slice}_$suffix" "clkbuf_${slice}_${suffix}_net"]
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [[$buffer findITerm Y] getNet]
  }
  $input connect $net
  return $result
}

# Pick the untried tap that the branch model puts nearest the target
# The model gives the branch a fixed delay, 0.1 ps for each um of wire from the tap net to the root and 15 ps
# for each repeater, and the delay buffers fill what is left below the target in whole steps. Each um counts as
# 0.05 ps of error, so that of two equal taps the nearer wins.
proc slice_pick_tap {taps arrivals root fixed_ps tried target_ps step_ps} {
  global slice_reach
  set best ""
  set best_error ""
  foreach tap $taps {
    set net [lindex $tap 0]
    if {[lsearch -exact $tried $net] >= 0 || [tree_feeds_branch $net]} {
      continue
    }
    set distance [slice_tap_distance $net $root]
    if {$distance > 3 * $slice_reach} {
      continue
    }
    set repeaters [expr {int(ceil($distance / $slice_reach))}]
    set predicted [expr {[dict get $arrivals [$net getName]] + $fixed_ps + 0.1 * $distance + 15.0 * $repeaters}]
    set delays [expr {max(0, round(($target_ps - $predicted) / $step_ps))}]
    set error [expr {abs($predicted + $delays * $step_ps - $target_ps) + 0.05 * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net $delays]
      set best_error $error
    }
  }
  return $best
}

# Hang each slice on a tap and correct the pick from the measured offset
proc slice_hang {block slices} {
  global slice_targets_ps
  set taps [slice_taps $block]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  foreach tap $taps {
    lassign $tap net driver
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins "[$driver getName]/Y"] vertices] 0] rise 1]
    dict set arrivals [$net getName] [sta::time_sta_ui [expr {[dict get $arrival $name slow] - [dict get $means slow]}]]
  }
  stage_message "cts: [llength $taps] ungated tree nets can feed a slice"
  dict for {slice pins} $slices {
    set root [slice_build $block $slice $pins]
    set target [dict get $slice_targets_ps $slice]

    # Start from a branch of two buffer stages and a wire, 70 ps, and correct it from each measurement
    set fixed 70.0
    set step 18.0
    set best_error ""
    set tried {}
    set tap ""
    for {set round 1} {$round <= 6} {incr round} {
      if {$tap eq ""} {
        lassign [slice_pick_tap $taps $arrivals $root $fixed $tried $target $step] tap delays
        lappend tried $tap
      }
      lassign [slice_connect $block $slice $root $tap $delays] repeated distance
      estimate_parasitics -placement
      set offset [slice_mean_offset_ps $pins]
      set tap_arrival [dict get $arrivals [$tap getName]]
      stage_message [format "cts: %s round %d, tap %s at %+.1f ps and %.0f um through %d repeaters and %d delay buffers,\
        registers at %+.1f ps from the mean" $slice $round [$tap getName] $tap_arrival $distance $repeated $delays $offset]
      set error [expr {abs($offset - $target)}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best [list $tap $delays]
      }
      if {$error < 6.0} {
        break
      }

      # Correct the delay buffers, or the tap where none are left to take out
      if {[info exists last_offset] && $last_tap eq $tap && $last_delays != $delays} {
        set step [expr {max(8.0, abs(($offset - $last_offset) / ($delays - $last_delays)))}]
      }
      set last_offset $offset
      set last_tap $tap
      set last_delays $delays
      set change [expr {round(($target - $offset) / $step)}]
      if {$change != 0 && $delays + $change >= 0} {
        incr delays $change
      } else {
        set fixed [expr {$offset - $delays * $step - $tap_arrival - 0.1 * $distance - 15.0 * $repeated}]
        set tap ""
      }
    }
    unset -nocomplain last_offset
    lassign $best tap delays
    slice_connect $block $slice $root $tap $delays
    stage_message [format "cts: %s hung on %s through %d delay buffers, %.1f ps from the target" $slice [$tap getName] \
      $delays $best_error]
  }
  estimate_parasitics -placement
}

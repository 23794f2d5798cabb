# Clock tree rework

# Find the timing pin of a database pin
proc tree_sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# Create a clock buffer with a net of its own at its output
proc tree_add_buffer {block master name net_name} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Check for a dummy load
# The tree builder balances its nets with buffers and inverters whose outputs are left open.
proc tree_is_dummy {inst} {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# List the clock stages that a net drives
# Each item is the load pin, its instance and the net that the instance drives: tree buffers and clock gates
# with a connected output. Dummy loads, whose output is open, are left out.
proc tree_stage_loads {net} {
  set stages {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master_name] && [[$pin getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend stages [list $pin $inst $output]
    }
  }
  return $stages
}

# List the dummy loads of a net
proc tree_dummy_loads {net} {
  set dummies {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT" && [tree_is_dummy [$pin getInst]]} {
      lappend dummies [$pin getInst]
    }
  }
  return $dummies
}

# Check for a register or macro clock pin
proc tree_is_sink {pin} {
  if {[$pin getIoType] ne "INPUT"} {
    return 0
  }
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

# Give every clock net its height above the sinks
# A net that drives a sink has height 0, whatever else it drives, and any other net is one above its highest
# stage load.
proc tree_heights {net heights_name} {
  upvar 1 $heights_name heights
  set height -1
  foreach pin [$net getITerms] {
    if {[tree_is_sink $pin]} {
      set height 0
    }
  }
  foreach stage [tree_stage_loads $net] {
    set child [tree_heights [lindex $stage 2] heights]
    if {$height != 0} {
      set height [expr {max($height, $child + 1)}]
    }
  }
  dict set heights [$net getName] [list $net [expr {max($height, 0)}]]
  return [expr {max($height, 0)}]
}

# Check for a buffer in a chain
# A buffer whose only load is another tree stage is a delay or wire buffer of a chain, which stands along the
# way from the chain's driver to the chain's end rather than at its load.
proc tree_in_chain {inst} {
  if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clkbuf_(port_clk|repeat_)} [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads 0
  foreach pin [$output getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    if {[tree_is_sink $pin]} {
      return 0
    }
    set load [$pin getInst]
    if {[tree_is_dummy $load]} {
      continue
    }
    incr loads
  }
  return [expr {$loads == 1}]
}

# Find where a load pin counts for its driver
# A chain counts at its end.
proc tree_load_point {pin} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set inst [$pin getInst]
    if {![tree_in_chain $inst]} {
      break
    }
    set stages [tree_stage_loads [[$inst findITerm Y] getNet]]
    set pin [lindex $stages 0 0]
  }
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the centre of a net's load pins
# Dummy loads follow their driver and do not count.
proc tree_load_centre {net} {
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    if {[tree_is_dummy $inst]} {
      continue
    }
    lassign [tree_load_point $pin] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
}

# Stand a cell with its centre at a point
proc tree_place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Find the centre of a cell
proc tree_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Move every tree buffer to the centre of its loads
# The lowest buffers move first, so that each level above centres on the places below it. The buffer at the
# clk pin stays, because it takes the port's wire, and so do the repeaters, which stand along their chains.
# The buffers of a chain are then spread evenly between the chain's driver and its end.
proc tree_centre_buffers {block root_net} {
  set heights {}
  tree_heights $root_net heights
  set top [tcl::mathfunc::max {*}[lmap item [dict values $heights] {lindex $item 1}]]
  set moved 0
  set worst 0.0
  set chain_heads {}
  for {set level 0} {$level <= $top} {incr level} {
    dict for {name item} $heights {
      lassign $item net height
      if {$height != $level} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clkbuf_(port_clk|repeat_)} [$inst getName]]} {
        continue
      }
      if {[tree_in_chain $inst]} {
        set upper_driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$upper_driver ne "NULL" && ![tree_in_chain [$upper_driver getInst]]} {
          lappend chain_heads $inst
        }
        continue
      }
      set centre [tree_load_centre $net]
      if {$centre eq ""} {
        continue
      }
      lassign $centre x y
      lassign [tree_inst_centre $inst] old_x old_y
      set worst [expr {max($worst, (abs($old_x - $x) + abs($old_y - $y)) / 1000.0)}]
      tree_place_at $inst $x $y
      foreach dummy [tree_dummy_loads $net] {
        tree_place_at $dummy $x $y
      }
      incr moved
    }
  }

  # Spread the chains
  foreach head $chain_heads {
    set chain [list $head]
    set inst $head
    while {[tree_in_chain $inst]} {
      set end [lindex [tree_stage_loads [[$inst findITerm Y] getNet]] 0 0]
      set inst [$end getInst]
      if {[tree_in_chain $inst]} {
        lappend chain $inst
      }
    }
    lassign [tree_inst_centre [[[[$head findITerm A] getNet] getFirstOutput] getInst]] start_x start_y
    set box [$end getBBox]
    set end_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set end_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set count [llength $chain]
    for {set index 0} {$index < $count} {incr index} {
      set fraction [expr {($index + 1.0) / ($count + 1.0)}]
      set buffer [lindex $chain $index]
      tree_place_at $buffer [expr {$start_x + ($end_x - $start_x) * $fraction}] \
        [expr {$start_y + ($end_y - $start_y) * $fraction}]
      foreach dummy [tree_dummy_loads [[$buffer findITerm Y] getNet]] {
        tree_place_at $dummy [expr {$start_x + ($end_x - $start_x) * $fraction}] \
          [expr {$start_y + ($end_y - $start_y) * $fraction}]
      }
    }
  }
  stage_message [format "cts: %d tree buffers moved to the centre of their loads, the farthest by %.1f um, %d chains spread" \
    $moved $worst [llength $chain_heads]]
}

# Split a clock net whose far loads stand too long a wire away
# The loads beyond the reach are driven by a chain of repeaters fed from the net, whose last stands at their
# centre and whose others stand evenly along the way, at most 28 um apart. A clock gate drives half as far as
# a tree buffer. In release 1.4 one repeater stood halfway, and the packer's far group hung on it 63.7 um from
# its load (at most 30).
proc tree_repeat_long_nets {block root_net master reach} {
  set micron [$block getDbUnitsPerMicron]
  set step 28.0
  set repeaters 0
  set heights {}
  tree_heights $root_net heights
  set added 0
  dict for {name item} $heights {
    set net [lindex $item 0]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set net_reach $reach
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set net_reach [expr {$reach / 2.0}]
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    set farthest 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT" || [$pin getInst] eq [$driver getInst]} {
        continue
      }
      set pin_box [$pin getBBox]
      set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $driver_x)
        + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $driver_y)}]
      if {$distance > $net_reach * $micron} {
        lappend far $pin
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    # A lone far load takes a longer wire, which does not branch
    if {[llength $far] == 1 && $farthest <= 1.5 * $net_reach * $micron} {
      continue
    }
    set repeater_name "clkbuf_repeat_${added}_[string map {. _ / _} [$net getName]]"
    set repeater [tree_add_buffer $block $master $repeater_name "clknet_repeat_${added}"]
    set output [[$repeater findITerm Y] getNet]
    foreach pin $far {
      $pin disconnect
      $pin connect $output
    }
    lassign [tree_load_centre $output] x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $micron}]
    set count [expr {max(1, int(ceil($distance / $step)))}]
    set input $net
    for {set index 1} {$index < $count} {incr index} {
      set link [tree_add_buffer $block $master "clkbuf_repeat_${added}_chain_${index}" "clknet_repeat_${added}_chain_${index}"]
      [$link findITerm A] connect $input
      tree_place_at $link [expr {$driver_x + ($x - $driver_x) * $index / $count}] \
        [expr {$driver_y + ($y - $driver_y) * $index / $count}]
      set input [[$link findITerm Y] getNet]
    }
    [$repeater findITerm A] connect $input
    tree_place_at $repeater $x $y
    incr added
    incr repeaters $count
    stage_message [format "cts: %s drives %d loads %.0f um away through %d repeaters, the last %s at their centre" \
      [$net getName] [llength $far] $distance $count $repeater_name]
  }
  return $repeaters
}

# Read the late clock arrival of every register at both corners
# The result maps each register clock pin's name to its slow and fast arrival in ps.
proc tree_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] [list [sta::time_sta_ui [dict get $corners slow]] \
      [sta::time_sta_ui [dict get $corners fast]]]
  }
  return [list $arrivals [sta::time_sta_ui [dict get $means slow]] [sta::time_sta_ui [dict get $means fast]]]
}

# Find the latest and earliest slow arrival below a net
proc tree_span {net arrivals spans_name} {
  upvar 1 $spans_name spans
  set latest ""
  set earliest ""
  foreach pin [$net getITerms] {
    if {![tree_is_sink $pin] || [[$pin getInst] getMaster] eq "" || [[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {![dict exists $arrivals $name]} {
      continue
    }
    set arrival [lindex [dict get $arrivals $name] 0]
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  }
  foreach stage [tree_stage_loads $net] {
    lassign [tree_span [lindex $stage 2] $arrivals spans] child_latest child_earliest
    if {$child_latest ne ""} {
      set latest [expr {$latest eq "" ? $child_latest : max($latest, $child_latest)}]
      set earliest [expr {$earliest eq "" ? $child_earliest : min($earliest, $child_earliest)}]
    }
  }
  dict set spans [$net getName] [list $latest $earliest]
  return [list $latest $earliest]
}

# Delay a stage by buffers at its input
proc tree_delay_stage {block pin master count tag} {
  set inst [$pin getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$pin getNet]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [tree_add_buffer $block $master "clkbuf_balance_${tag}_$step" "clknet_balance_${tag}_$step"]
    [$buffer findITerm A] connect $net
    tree_place_at $buffer $x $y
    set net [[$buffer findITerm Y] getNet]
  }
  $pin disconnect
  $pin connect $net
}

# Balance the stages below a net against a target
# Each stage above the leaves whose latest register is short of the target by most of a buffer's delay gets
# buffers at its input. The shortfall is counted again below it. A leaf gets buffers only when it is still short
# by two buffers or more: that is a leaf beside a much later sibling, such as the packer's leaves beside the
# far group that its parent reaches through a repeater (73 ps of spread in that branch on one trial), which no
# buffer above them can mend.
proc tree_balance_below {block net target offset spans master step_ps tag_name inserted_name} {
  upvar 1 $tag_name tag
  upvar 1 $inserted_name inserted
  foreach stage [tree_stage_loads $net] {
    lassign $stage pin inst child
    lassign [dict get $spans [$child getName]] latest earliest
    if {$latest eq ""} {
      continue
    }
    set upper [expr {[llength [tree_stage_loads $child]] > 0}]
    set shortfall [expr {$target - $latest - $offset}]
    set count [expr {int(floor($shortfall / $step_ps))}]
    if {!$upper && $count < 2} {
      set count 0
    }
    set added $offset
    if {$count > 0} {
      tree_delay_stage $block $pin $master $count $tag
      incr tag
      incr inserted $count
      set added [expr {$offset + $count * $step_ps}]
    }
    if {$upper} {
      tree_balance_below $block $child $target $added $spans $master $step_ps tag inserted
    }
  }
}

# Move the tree's buffers and clock gates to SLVT
# Release 1.4's first trees put about 440 ps at SS between the clk port and the register mean, and each port's
# budget counts from that mean: the reset input's 500 ps bound then left 36 ps for its own wire and the first
# flop's setup, which need 56. The SLVT buffers have the same footprint and less delay; at 40.8 nW against 4.0 nW
# of leakage at TT for a BUFx12f, the tree's 1,500 buffers add about 0.06 mW, and 3% of the cells to the SLVT
# share (at most 35%). Delay buffers added later for balancing stay LVT, since their purpose is delay.
proc tree_use_fast_cells {block} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+|ICG\w+)_ASAP7_75t_L$} $name -> base]} {
      continue
    }
    set on_clock 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      continue
    }
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} {
      error "cts: no SLVT twin of $name for [$inst getName]"
    }
    $inst swapMaster $fast
    incr swapped
  }
  stage_message "cts: $swapped clock buffers and gates moved to SLVT"
}

# Remove the tree builder's delay chains
# Its latency balancing strings delay buffers ahead of whole branches, which this balancing would only stack
# upon. Each chain's load goes back to the net ahead of the chain.
proc tree_remove_delay_chains {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach pin [$output getITerms] {
      if {[$pin getIoType] eq "INPUT"} {
        lappend loads $pin
      }
    }
    odb::dbInst_destroy $inst
    foreach pin $loads {
      $pin disconnect
      $pin connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  stage_message "cts: $removed delay buffers of the tree builder removed"
}

# Balance the tree by measured arrivals
# The first round sets the target at the latest register, and each round delays the early stages above the
# leaves by whole buffers that do not pass it. The buffer's delay is taken at the top of its range, so the
# rounds approach the target from below.
proc tree_balance {block root_net master rounds} {
  set step_ps 24.0
  set tag 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [tree_arrivals] arrivals mean_slow mean_fast
    set spans {}
    lassign [tree_span $root_net $arrivals spans] latest earliest
    stage_message [format "cts: balance round %d, registers %.1f to %.1f ps at SS, skew %.1f ps, mean %.1f ps" \
      $round $earliest $latest [expr {$latest - $earliest}] $mean_slow]
    if {$round == 1} {
      set target $latest
    }
    set inserted 0
    tree_balance_below $block $root_net $target 0.0 $spans $master $step_ps tag inserted
    stage_message "cts: balance round $round, $inserted buffers added"
    if {$inserted == 0} {
      break
    }
  }
}

# Check whether a net already feeds a side branch
# A slice branch or an SRAM buffer on a net shifts the net's own arrival, so each side branch takes a net of its
# own.
proc tree_feeds_branch {net} {
  foreach pin [$net getITerms] {
    if {[regexp {^clkbuf_(sram_|u_\w+_(root|feed_\d+)$)} [[$pin getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# List the nets below a clock net
# The walk passes buffers only, so a macro never hangs behind a clock gate that its root does not pass.
proc tree_nets_below {net} {
  set nets [list $net]
  foreach stage [tree_stage_loads $net] {
    if {[string match BUF* [[[lindex $stage 1] getMaster] getName]]} {
      lappend nets {*}[tree_nets_below [lindex $stage 2]]
    }
  }
  return $nets
}

# Read the arrival at a net's driver output at both corners, in ps
proc tree_net_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [tree_sta_pin $driver]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow] || ![dict exists $arrival clk fast]} {
    return {}
  }
  return [list [sta::time_sta_ui [dict get $arrival clk slow]] [sta::time_sta_ui [dict get $arrival clk fast]]]
}

# List the register clock pins that a macro talks to
# They are the registers that start the paths into its inputs and end the paths from its outputs.
proc tree_macro_registers {macro} {
  set inputs {}
  set outputs {}
  foreach pin [$macro getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set sta_pin [tree_sta_pin $pin]
    if {[$pin getIoType] eq "INPUT"} {
      lappend inputs $sta_pin
    } elseif {[$pin getIoType] eq "OUTPUT"} {
      lappend outputs $sta_pin
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set inst [$pin instance]
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      dict set registers "[get_full_name $inst]/CLK" 1
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set inst [$pin instance]
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock] && [get_property $pin direction] eq "input"} {
      dict set registers "[get_full_name $inst]/CLK" 1
    }
  }
  return [dict keys $registers]
}

# Feed a macro's clock buffer from a tap, behind a number of delay buffers at the macro's buffer
# The tap net carries the wire to the first delay buffer, and each delay buffer drives only the next one's
# input beside it. At the tap's driver, a BUFx4 driving that wire took 38 ps at SS and 20 ps at FF, too coarse a
# step for a window of 20 ps. The delay buffers of an earlier try go first.
proc tree_feed_macro {block input tap delays master name} {
  set old_net [$input getNet]
  if {$old_net ne "NULL"} {
    $input disconnect
  }
  while {$old_net ne "NULL" && [string match ${name}_delay_* [$old_net getName]]} {
    set buffer [[$old_net getFirstOutput] getInst]
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $above
  }
  lassign [tree_inst_centre [$input getInst]] x y
  set net $tap
  for {set index 0} {$index < $delays} {incr index} {
    set buffer [tree_add_buffer $block $master ${name}_delay_$index ${name}_delay_${index}_net]
    [$buffer findITerm A] connect $net
    tree_place_at $buffer $x $y
    set net [[$buffer findITerm Y] getNet]
  }
  $input connect $net
}

# Hang each macro's clock buffer on the tree net that puts it early against its registers
# The macros ask 50 ps of hold on every input, so each clock pin aims at 30 ps before the mean of the registers
# that it talks to, at SS and at FF. The candidates are the nets below the macro's own clock root, each alone
# or behind delay buffers, and the pick is corrected from each measurement, as for the slice branches. The buffer stands at the tap's driver and
# drives the wire to the pin, so that the tap net, which clocks registers too, carries no long branch.
proc tree_hang_macros {block macro_pins master} {
  set aim -30.0
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set micron [$block getDbUnitsPerMicron]
  lassign [tree_arrivals] arrivals mean_slow mean_fast
  dict for {macro_name item} $macro_pins {
    lassign $item pins root
    set macro [$block findInst $macro_name]
    set registers {}
    foreach name [tree_macro_registers $macro] {
      if {[dict exists $arrivals $name]} {
        lappend registers $name
      }
    }
    if {[llength $registers] == 0} {
      error "cts: no clocked register talks to $macro_name"
    }
    set slow_sum 0.0
    set fast_sum 0.0
    foreach name $registers {
      lassign [dict get $arrivals $name] slow fast
      set slow_sum [expr {$slow_sum + $slow}]
      set fast_sum [expr {$fast_sum + $fast}]
    }
    set register_slow [expr {$slow_sum / [llength $registers]}]
    set register_fast [expr {$fast_sum / [llength $registers]}]

    # Build the buffer at the pin
    # The macro's clock pins load 25 fF each. With the buffer at its tap's driver, up to 59 um of wire ran ahead of
    # that load, and the pins saw 106 to 114 ps of transition at TT on the tree stage's estimate (at most 80). At
    # the pin, the tap net carries the wire to a buffer input instead.
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set name "clkbuf_sram_[string map {. _} $macro_name]"
    set buffer [tree_add_buffer $block $master $name ${name}_net]
    set output [[$buffer findITerm Y] getNet]
    foreach pin $pins {
      $pin connect $output
    }
    tree_place_at $buffer $pin_x $pin_y
    set input [$buffer findITerm A]
    set sta_pin [tree_sta_pin [lindex $pins 0]]

    # List the candidates with their arrivals
    # Each net below the root is a tap, alone or behind one to three delay buffers at its driver, so that a
    # macro whose nearby taps are all too early (bank 3 and unit A's FIFOs in release 1.4) can still be aimed.
    set candidates {}
    foreach net [tree_nets_below $root] {
      if {[$net getFirstOutput] eq "NULL" || $net eq $output || [tree_feeds_branch $net]
          || [string match clkbuf_sram_* [$net getName]]} {
        continue
      }
      set arrival [tree_net_arrival $net]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival slow fast
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
      for {set delays 0} {$delays <= 3} {incr delays} {
        lappend candidates [list $net $slow $fast $distance $delays]
      }
    }

    # Pick, measure and correct
    # A delay buffer is taken at 15 ps at SS and 9 ps at FF until measured.
    set fixed_slow 25.0
    set fixed_fast 15.0
    set delay_slow 15.0
    set delay_fast 9.0
    set tried {}
    set best ""
    for {set round 1} {$round <= 6} {incr round} {
      set pick ""
      foreach candidate $candidates {
        lassign $candidate net slow fast distance delays
        if {[lsearch -exact $tried [list $net $delays]] >= 0 || $distance > 60.0} {
          continue
        }
        set slow_offset [expr {$slow + $fixed_slow + $delays * $delay_slow + 0.1 * $distance - $register_slow}]
        set fast_offset [expr {$fast + $fixed_fast + $delays * $delay_fast + 0.06 * $distance - $register_fast}]
        set error [expr {max(abs($slow_offset - $aim), abs($fast_offset - $aim)) + 2.0 * $delays}]
        if {$pick eq "" || $error < $pick_error} {
          set pick $candidate
          set pick_error $error
        }
      }
      if {$pick eq ""} {
        break
      }
      lassign $pick net slow fast distance delays
      lappend tried [list $net $delays]
      tree_feed_macro $block $input $net $delays $delay_master $name
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set arrival [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
      set pin_slow [sta::time_sta_ui [dict get $arrival clk slow]]
      set pin_fast [sta::time_sta_ui [dict get $arrival clk fast]]
      set slow_offset [expr {$pin_slow - $register_slow}]
      set fast_offset [expr {$pin_fast - $register_fast}]
      set error [expr {max(abs($slow_offset - $aim), abs($fast_offset - $aim))}]
      stage_message [format "cts: %s round %d, tap %s %.0f um away behind %d delay buffers, pin %+.1f ps at SS and %+.1f ps at FF from its %d registers" \
        $macro_name $round [$net getName] $distance $delays $slow_offset $fast_offset [llength $registers]]
      if {$best eq "" || $error < $best_error} {
        set best [list $net $delays]
        set best_error $error
        set best_offsets [list $slow_offset $fast_offset]
      }
      if {$error < 8.0} {
        break
      }
      if {$delays == 0} {
        set fixed_slow [expr {$pin_slow - $slow - 0.1 * $distance}]
        set fixed_fast [expr {$pin_fast - $fast - 0.06 * $distance}]
      } else {
        set delay_slow [expr {max(5.0, ($pin_slow - $slow - 0.1 * $distance - $fixed_slow) / $delays)}]
        set delay_fast [expr {max(3.0, ($pin_fast - $fast - 0.06 * $distance - $fixed_fast) / $delays)}]
      }
    }
    tree_feed_macro $block $input {*}$best $delay_master $name
    stage_message [format "cts: %s hung on %s behind %d delay buffers, %+.1f ps at SS and %+.1f ps at FF from its registers" \
      $macro_name [[lindex $best 0] getName] [lindex $best 1] {*}$best_offsets]
  }
  estimate_parasitics -placement
}

# Report the worst slow-corner transitions at clock-net input pins
proc tree_report_slews {block label} {
  set slews {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      set sta_pin [tree_sta_pin $pin]
      set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
      lappend slews [list $slew [get_full_name $sta_pin] [$net getName]]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    stage_message [format "cts: %s, clock transition %.1f ps at SS at %s on %s" $label {*}$item]
  }
}

# Collect the leaf inputs below a net
# A leaf input is the input of a buffer that drives a sink, or a sink that hangs on the net itself. A leaf that
# also drives buffers gives those up to the new tree, so that every register stands one leaf below it. Every
# other buffer on the way is gathered for removal with its dummy loads.
proc tree_collect {net leaves_name upper_name {with_sinks 1}} {
  upvar 1 $leaves_name leaves
  upvar 1 $upper_name upper
  if {$with_sinks} {
    foreach pin [$net getITerms] {
      if {[tree_is_sink $pin]} {
        lappend leaves $pin
      }
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT" || [tree_is_sink $pin]} {
      continue
    }
    set inst [$pin getInst]
    if {[tree_is_dummy $inst]} {
      lappend upper $inst
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set drives_sink 0
    foreach load [$output getITerms] {
      if {[tree_is_sink $load]} {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $pin
      tree_collect $output leaves upper 0
    } else {
      lappend upper $inst
      tree_collect $output leaves upper
    }
  }
}

# Count the macros that a group of points straddles
# A group straddles a macro when it has points on both sides of the macro along an axis, each beside the macro's
# span on the other axis. Its net must then cross the macro, where M1 to M4 are blocked, and at global routing
# such nets went round the macro: one upper net of the ungated branch routed 146 um for a 78 um box and made
# its registers 43 ps later than the placement estimate.
proc tree_straddles {points} {
  set count 0
  foreach box $::tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach {axis low high other other_low other_high} [list 1 $x0 $x1 2 $y0 $y1 2 $y0 $y1 1 $x0 $x1] {
      set before 0
      set after 0
      foreach item $points {
        set across [lindex $item $other]
        if {$across < $other_low || $across > $other_high} {
          continue
        }
        set along [lindex $item $axis]
        if {$along <= $low} {
          set before 1
        } elseif {$along >= $high} {
          set after 1
        }
      }
      if {$before && $after} {
        incr count
      }
    }
  }
  return $count
}

# Split pins by place into groups of at most six, each at most 60 um across
# Each cut runs across the longer side of the pins' box. Where the pins are more than six, the cut leaves a
# whole number of full groups on one side, and among those cuts the one whose two sides straddle the fewest
# macros is taken, and the one nearest the middle among equals. Where six pins or fewer span more than 60 um on
# either side of their box, any cut between them may serve, and the one with the fewest straddles and then the
# narrowest wider side is taken. In release 1.4 the levels above the leaves were cut by count alone, and unit
# A's top net spanned a 155 um box across bank 2. With use_span 0 the pins are cut by count alone.
proc tree_split {points {use_span 1}} {
  set size 6
  set count [llength $points]
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap item $points {lindex $item 1}]
  set ys [lmap item $points {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && (!$use_span || max($width, $height) <= $::tree_span_limit)} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set best ""
  if {$count > $size} {
    set groups [expr {($count + $size - 1) / $size}]
    set middle [expr {($groups + 1) / 2}]
    set cuts {}
    for {set k 1} {$k < $groups} {incr k} {
      lappend cuts [expr {$size * $k}] [expr {abs($k - $middle)}]
    }
  } else {
    set cuts {}
    for {set cut 1} {$cut < $count} {incr cut} {
      set wider 0
      foreach side [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
        foreach axis {1 2} {
          set values [lmap item $side {lindex $item $axis}]
          set wider [expr {max($wider, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
        }
      }
      lappend cuts $cut $wider
    }
  }
  foreach {cut tie_break} $cuts {
    set straddles [expr {[tree_straddles [lrange $sorted 0 [expr {$cut - 1}]]]
      + [tree_straddles [lrange $sorted $cut end]]}]
    set cost [list $straddles $tie_break]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
        || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best $cost
      set best_cut $cut
    }
  }
  return [concat [tree_split [lrange $sorted 0 [expr {$best_cut - 1}]] $use_span] \
    [tree_split [lrange $sorted $best_cut end] $use_span]]
}

# Build a tree over some pins, six loads a buffer
# Each level groups the inputs of the level below by place and stands a buffer at each group's centre.
# A level that cuts its pins into as many groups as pins has no group left to join.
proc tree_build_quad {block pins master prefix counter_name} {
  upvar 1 $counter_name counter
  while {1} {
    set points {}
    foreach pin $pins {
      set box [$pin getBBox]
      lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # A level whose pins all lie more than 60 um apart is cut by count alone, so that the tree closes.
    set groups [tree_split $points]
    if {[llength $groups] == [llength $points]} {
      set groups [tree_split $points 0]
    }
    set inputs {}
    foreach group $groups {
      set buffer [tree_add_buffer $block $master "clkbuf_${prefix}_$counter" "clknet_${prefix}_$counter"]
      set net [[$buffer findITerm Y] getNet]
      incr counter
      foreach item $group {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $net
      }
      lassign [tree_load_centre $net] x y
      tree_place_at $buffer $x $y
      lappend inputs [$buffer findITerm A]
    }
    if {[llength $inputs] == 1} {
      return [lindex $inputs 0]
    }
    set pins $inputs
  }
}

# Rebuild the levels above the leaves below each register root
# The tree builder joins the leaves to its own grid, whose branches wander across a unit: in release 1.3 a
# check unit's path went back and forth over 60 um at each level. The leaves below each clock gate and below
# the ungated register root are joined again by a tree that groups them by place, so each buffer drives up to
# six loads near its centre, within about 60 um.
proc tree_rebuild_upper {block master} {
  set ::tree_span_limit [expr {60 * [$block getDbUnitsPerMicron]}]
  set ::tree_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::tree_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set roots {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend roots [list [[$inst findITerm GCLK] getNet] [string map {_clock_gate.u_icg "" u_ ""} [$inst getName]]]
    } elseif {[string match clkbuf_regs_* [$inst getName]]} {
      lappend roots [list [[$inst findITerm Y] getNet] regs]
    }
  }
  foreach item $roots {
    lassign $item root prefix
    set leaves {}
    set upper {}
    tree_collect $root leaves upper
    set old_nets {}
    foreach inst $upper {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend old_nets $output
      }
      odb::dbInst_destroy $inst
    }
    set counter 0
    set top [tree_build_quad $block $leaves $master "tree_$prefix" counter]
    $top connect $root
    foreach net $old_nets {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    stage_message "cts: [llength $leaves] leaves below [$root getName] joined by $counter buffers, [llength $upper] old ones removed"
  }
}

# Routed-database ECO
source $::env(FLOW_DIR)/corners.tcl
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Read the extracted wires
# Extraction runs in a session of its own, because it reorders the wires and drops the router's patches.
# A detailed route after it in one session found hundreds of thousands of violations in the old wiring.
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
read_constraints eco
corner_slacks eco "routed"

# Record the placement and the connections before the edits
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair setup by flavour swaps
# Inside an incremental global route, repair_timing releases the wires of every net on a cell that it touches,
# flavour swaps included, and in the closing pass the detailed route of those nets stopped on a pin without
# an access point (DRT-1231). The cells of the failing paths therefore become SLVT by a swap of masters in the
# database, which keeps their footprints and wires, until setup is met. A round that takes hold at FF below
# its start is undone, and the swaps stop there.
# Spare cells keep the spare table's flavour in every swap round, since a metal-only change cannot swap them
# back: the spare flops are free of dont_touch for the tree builder, so they are known by name.
proc faster_master {inst} {
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  return [[ord::get_db] findMaster $faster]
}
sta::arrivals_invalid
set start_hold [sta::worst_slack -corner fast -min]
set speed_swaps 0
for {set round 1} {$round <= 20} {incr round} {
  sta::arrivals_invalid
  if {[sta::worst_slack -corner slow -max] >= 0} {
    break
  }
  set swapped {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      if {[catch {get_full_name [get_cells -of_objects [get_property $point pin]]} cell_name]} {
        continue
      }
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [faster_master $inst]
      if {$master ne "" && $master ne "NULL"} {
        dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster $master
      }
    }
  }
  sta::arrivals_invalid
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  if {[dict size $swapped] == 0 || $hold < min($start_hold, 0)} {
    dict for {name item} $swapped {
      [lindex $item 0] swapMaster [lindex $item 1]
    }
    stage_message [format "eco: speed round %d undone, %d cells, hold WNS %.1f ps" $round [dict size $swapped] $hold]
    break
  }
  incr speed_swaps [dict size $swapped]
  stage_message [format "eco: speed round %d, %d cells to SLVT, slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
    $round [dict size $swapped] $setup $hold]
}
set repaired 0
corner_slacks eco "after the flavour swaps"

# Repair hold by flavour swaps
# The release 1.1 run routed one hold miss at FF, -7.8 ps from the synchronizer's first stage to the scan input
# of the second, because the first stage hangs on a branch of its own 18 ps before the register mean and the
# second stage on a leaf 75 ps later. For each endpoint under 5 ps of hold at FF, the cells of the data path
# from the launching register on become one flavour slower (SLVT to LVT, LVT to RVT), which keeps their
# footprints and wires. Where the data path is all RVT, the clock buffers that clock the launching register
# alone become RVT too, which delays only that register. A round that takes setup at SS below its start, or
# below zero, or that does not raise hold at FF, is undone.
proc slower_master {inst} {
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return [[ord::get_db] findMaster $slower]
  }
  return ""
}
# A launching macro has no CLK pin (an SRAM's is clk, rclk or wclk), and a net driven from a port has no driving
# instance: neither has private clock buffers. The first trial with SRAM clocks 20 to 40 ps early stopped here
# on a hold path from an SRAM.
proc private_clock_buffers {register} {
  set buffers {}
  set pin [$register findITerm CLK]
  if {$pin eq "NULL"} {
    return $buffers
  }
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set pin [$driver findITerm A]
  }
  return $buffers
}
sta::arrivals_invalid
set start_setup [sta::worst_slack -corner slow -max]
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  sta::arrivals_invalid
  set start_round_hold [sta::worst_slack -corner fast -min]
  if {$start_round_hold >= 5} {
    break
  }
  set swapped {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 5 -group_path_count 50 -endpoint_path_count 1] {
    set data_cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::is_clock $pin] || [catch {get_full_name [get_cells -of_objects $pin]} cell_name]} {
        continue
      }
      lappend data_cells $cell_name
    }
    set data_cells [lrange [lsort -unique $data_cells] 0 end]
    set endpoint_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set slower_found 0
    foreach cell_name $data_cells {
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || $cell_name eq $endpoint_cell || [dict exists $swapped $cell_name]} {
        continue
      }
      set master [slower_master $inst]
      if {$master ne "" && $master ne "NULL"} {
        dict set swapped $cell_name [list $inst [$inst getMaster]]
        $inst swapMaster $master
        set slower_found 1
      }
    }
    set startpoint [$block findInst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
    if {!$slower_found && $startpoint ne "NULL"} {
      foreach buffer [private_clock_buffers $startpoint] {
        set master [slower_master $buffer]
        if {$master ne "" && $master ne "NULL" && ![dict exists $swapped [$buffer getName]]} {
          dict set swapped [$buffer getName] [list $buffer [$buffer getMaster]]
          $buffer swapMaster $master
        }
      }
    }
  }
  sta::arrivals_invalid
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  if {[dict size $swapped] == 0 || $setup < min($start_setup, 0) || $hold <= $start_round_hold} {
    dict for {name item} $swapped {
      [lindex $item 0] swapMaster [lindex $item 1]
    }
    stage_message [format "eco: hold round %d undone, %d cells, slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
      $round [dict size $swapped] $setup $hold]
    break
  }
  incr hold_swaps [dict size $swapped]
  stage_message [format "eco: hold round %d, %d cells one flavour slower (%s), slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
    $round [dict size $swapped] [join [lrange [dict keys $swapped] 0 5] " "] $setup $hold]
}
corner_slacks eco "after the hold swaps"

# Mend slew by flavour swaps
# The second closing pass left 13 pins at 330 to 350 ps at SS on the extracted wires, against the Liberty limit
# of 320 ps: hold buffers of the smallest delay size (HB4xp67, swapped to RVT) driving 30 um of wire to their
# loads, and a flop's QN. The driver of each net with a pin over 305 ps becomes SLVT, which keeps its footprint
# and wires and drives harder. A round that takes fast hold below its start, or below zero, is undone.
proc slew_violator_drivers {limit_ps report} {
  set_max_transition $limit_ps [current_design]
  report_check_types -max_slew -violators -digits 1 > $report
  set_max_transition 320 [current_design]
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  close $file
  return [dict values $drivers]
}
sta::arrivals_invalid
set start_hold [sta::worst_slack -corner fast -min]
for {set round 1} {$round <= 3} {incr round} {
  set swapped {}
  foreach inst [slew_violator_drivers 305 $build/reports/5_3_eco_slew_$round.txt] {
    set master [faster_master $inst]
    if {$master ne "" && $master ne "NULL"} {
      dict set swapped [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $master
      continue
    }

    # Sharpen the input of a driver that is SLVT already
    # The release 1.2 run left one pin at 322.6 ps: an SLVT OAI22x1, the largest of its kind, driving 63 um of
    # wire, whose input came from a buffer with 33 loads at 166 ps. A sharper input edge gives a sharper
    # output, so the drivers of its inputs become SLVT too.
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set source [[$net getFirstOutput] getInst]
      set master [faster_master $source]
      if {$master ne "" && $master ne "NULL" && ![dict exists $swapped [$source getName]]
          && ![[$source getMaster] isSequential]} {
        dict set swapped [$source getName] [list $source [$source getMaster]]
        $source swapMaster $master
      }
    }
  }
  if {[dict size $swapped] == 0} {
    break
  }
  sta::arrivals_invalid
  set hold [sta::worst_slack -corner fast -min]
  if {$hold < min($start_hold, 0)} {
    dict for {name item} $swapped {
      [lindex $item 0] swapMaster [lindex $item 1]
    }
    stage_message [format "eco: slew round %d undone, %d cells, fast hold WNS %.1f ps" $round [dict size $swapped] $hold]
    break
  }
  stage_message [format "eco: slew round %d, %d drivers to SLVT (%s), %d slew violations, fast hold WNS %.1f ps" $round \
    [dict size $swapped] [join [lrange [dict keys $swapped] 0 5] " "] [sta::max_slew_violation_count] $hold]
}
corner_slacks eco "after the slew swaps"

# Recover leakage
# LVT cells with slack to spare become RVT, which keeps the footprint and the wires. A swap may not take a slew
# past 300 ps, 20 ps under the Liberty limit, since the first full pass swapped drivers to RVT until their
# loads broke the limit at every corner.
source $flow_dir/leakage_recovery.tcl
recover_leakage 10 300 0.32
corner_slacks eco "after leakage recovery"

# Repair clock slew at TT
# Every clock pin must be within 60 ps at TT. The driver of each clock net with a pin over 57 ps becomes SLVT,
# which keeps its footprint and wires, and the 3 ps under the limit leave room for sign-off's own extraction.
# A swap gains little where the wire dominates (76.8 to 75.6 ps on the 75 um packer leaf of the release 1.1
# database), so such a net needs a new leaf from the tree stage. A pin still over the limit is listed, and
# sign-off's clock check judges it, so that the run still reaches the layout.
source $flow_dir/clock_slew.tcl
add_typical_scene $build/5_2_route.spef
set clock_slew_target 57
set clock_slew_limit 60
set clock_kinds {register gate macro}
set clock_swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set slews [typical_clock_slews]
  set over [clock_slews_over $slews $clock_slew_target $clock_kinds]
  stage_message [format "eco: clock slew round %d, %d clock pins over %d ps at TT" $round [llength $over] \
    $clock_slew_target]
  set swapped 0
  foreach item $over {
    set net [[sta::sta_to_db_pin [lindex $item 1]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $clock_swapped [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set master [faster_master $inst]
    if {$master eq "" || $master eq "NULL"} {
      continue
    }
    incr swapped
    dict set clock_swapped [$inst getName] [$net getName]
    stage_message [format "eco: clock driver %s (%s) of %s to %s, %.1f ps at %s" [$inst getName] \
      [[$inst getMaster] getName] [$net getName] [$master getName] [lindex $item 0] [get_full_name [lindex $item 1]]]
    $inst swapMaster $master
  }
  if {$swapped == 0} {
    break
  }
  sta::arrivals_invalid
}
set slews [typical_clock_slews]
report_clock_slews eco $slews
set over [clock_slews_over $slews $clock_slew_limit $clock_kinds]
stage_message "eco: [llength $over] clock pins over $clock_slew_limit ps at TT after [dict size $clock_swapped] swaps"
corner_slacks eco "after the clock slew swaps"
if {[llength $over] > 0} {
  foreach item [lrange $over 0 9] {
    lassign $item slew pin
    stage_message [format "eco: clock slew %.1f ps at %s on %s" $slew [get_full_name $pin] \
      [[[sta::sta_to_db_pin $pin] getNet] getName]]
  }
}

# Find the changed nets
# A net needs new wires when one of its cells moved, changed size or is new, or when its pins changed. A swap
# between flavours keeps the footprint and the pins, so it leaves the wires in place.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    set same_footprint [string equal [regsub {_(L|R|SL)$} $old_master {}] [regsub {_(L|R|SL)$} $master {}]]
    if {$same_footprint && $old_location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
stage_message "eco: $changed_cells cells moved, resized or added, [dict size $touched] nets changed"

# Route the changed nets again
# The incremental global route can release nets of its own, so every signal net without wires is routed.
if {$repaired} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  stage_message "eco: $unrouted nets to route"
  if {$unrouted > 0} {
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
} elseif {[dict size $touched] > 0} {
  error "eco: [dict size $touched] nets changed without a repair"
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
global_connect

# Save
write_db $build/5_3_eco.odb

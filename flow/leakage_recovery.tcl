# Leakage recovery by threshold-voltage swap

# Report progress
proc leakage_message {text} {
  puts "flow: leakage recovery: $text"
}
proc leakage_mix_text {counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set shares {}
  foreach {flavour label} {L LVT R RVT SL SLVT} {
    lappend shares [format "%s %.1f%%" $label [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  return [join $shares ", "]
}
proc leakage_slacks_text {} {
  return [format "slow setup WNS %.1f ps, fast hold WNS %.1f ps, %d slew violations" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
}
proc leakage_elapsed {start_time} {
  return "[expr {[clock seconds] - $start_time}] s"
}

# Count the flavours
# Taps, fillers, decaps and macros stay out of the mix.
proc leakage_vt_mix {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "leakage recovery: [$inst getName] ($name) has no threshold-voltage flavour"
    }
    dict incr counts $flavour
  }
  return $counts
}
proc leakage_rvt_fraction {counts} {
  return [expr {double([dict get $counts R]) / ([dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}]
}

# Take the worst slack of a cell over its pins
# An unconstrained pin reports INF, which Tcl reads as infinity.
proc leakage_cell_slack {pins min_max} {
  set worst INF
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_$min_max])}]
  }
  return $worst
}

# Take the worst slew on a cell's outputs and their loads
proc leakage_output_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# Swap cells to one flavour
proc leakage_swap {insts flavour} {
  set db [ord::get_db]
  foreach inst $insts {
    set name [regsub {_(L|R)$} [[$inst getMaster] getName] "_$flavour"]
    $inst swapMaster [$db findMaster $name]
  }
}

# Estimate the swapped cells' wires again
# A swap drops the estimated parasitics of the cell's nets, which would leave them without wire load.
# Extracted parasitics stay, so only an estimating session needs this.
proc leakage_refresh_parasitics {} {
  if {![est::have_estimated_parasitics]} {
    return
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc recover_leakage {setup_margin_ps slew_limit_ps target_rvt_fraction} {
  set db [ord::get_db]
  set start_time [clock seconds]

  # Record the starting point
  # The worst setup slack may not fall below the margin, or below its start if it began lower, and every path
  # through a swapped cell keeps the margin. The worst hold slack may not fall below its start.
  set start_setup [sta::worst_slack -corner slow -max]
  set start_hold [sta::worst_slack -corner fast -min]
  set start_slew_violations [sta::max_slew_violation_count]
  set setup_floor [expr {min($setup_margin_ps, $start_setup)}]
  set counts [leakage_vt_mix]
  leakage_message "start, [leakage_mix_text $counts], [leakage_slacks_text]"

  # Collect the candidates and the pins that carry their slack
  # A combinational cell's paths all pass its outputs, while a register also ends paths at its inputs.
  # A cell on a clock net belongs to the tree (its buffers and dummy loads, the clock gates, the SRAM clock
  # buffers) and keeps its flavour. Registers only load the clock and are candidates. Spare cells keep the
  # flavour of the spare table, since a metal-only change cannot swap it back: the gates are dont_touch, and
  # the spare flops, which the tree builder must be free to buffer, are known by name.
  set candidates {}
  set clock_cells 0
  set slow_cells 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$db findMaster [regsub {_L$} $name _R]] eq "NULL"} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || ![$master isSequential])} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      incr clock_cells
      continue
    }
    if {[$master isSequential]} {
      set pins [get_pins -of_objects $cell]
    } else {
      set pins [get_pins -of_objects $cell -filter "direction == output"]
    }
    if {[leakage_output_slew $pins] > $slew_limit_ps} {
      incr slow_cells
      continue
    }
    dict set candidates $inst $pins
  }
  leakage_message "[dict size $candidates] LVT candidates, $clock_cells LVT clock-tree cells and $slow_cells cells over the slew limit kept, [leakage_elapsed $start_time]"

  # Go two points past the target
  # Hold buffers and repairs after this step are LVT and dilute the mix again.
  set goal [expr {$target_rvt_fraction + 0.02}]
  set batch_size [expr {max(1, int(0.05 * ([dict get $counts L] + [dict get $counts R] + [dict get $counts SL])))}]
  set recovered {}
  set batch 0
  while {[leakage_rvt_fraction $counts] < $goal} {
    incr batch

    # Rank the candidates by slack
    # A cell at or below the margin leaves the list for good, because later swaps only take slack away.
    set ranked {}
    dict for {inst pins} $candidates {
      set slack [leakage_cell_slack $pins max]
      if {$slack > $setup_margin_ps} {
        lappend ranked [list $inst $slack]
      } else {
        dict unset candidates $inst
      }
    }
    if {[llength $ranked] == 0} {
      leakage_message "batch $batch: no candidate left"
      break
    }
    set best [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch_size - 1}]]
    set lowest [lindex $best end 1]
    set chosen {}
    foreach entry $best {
      lappend chosen [lindex $entry 0]
    }

    # Swap the batch and time it again
    set batch_set [dict create]
    foreach inst $chosen {
      dict set batch_set $inst 1
    }
    leakage_swap $chosen R
    leakage_refresh_parasitics
    foreach inst $chosen {
      dict set recovered $inst [dict get $candidates $inst]
      dict unset candidates $inst
    }

    # Undo swaps on paths below the margin or below the starting hold, and swaps that slow a slew past the limit
    # Earlier swaps are checked again, because a slower slew on a side input reaches their paths too. An undone
    # cell loads its drivers more again, so the check repeats until it undoes nothing. Slews are checked on
    # the batch, and on every swapped cell once the design has more slew violations than at the start.
    set undone {}
    while 1 {
      set check_all_slews [expr {[sta::max_slew_violation_count] > $start_slew_violations}]
      set failing {}
      dict for {inst pins} $recovered {
        if {[leakage_cell_slack $pins max] < $setup_margin_ps || [leakage_cell_slack $pins min] < $start_hold} {
          lappend failing $inst
        } elseif {($check_all_slews || [dict exists $batch_set $inst]) && [leakage_output_slew $pins] > $slew_limit_ps} {
          lappend failing $inst
        }
      }
      if {[llength $failing] == 0} {
        break
      }
      foreach inst $failing {
        dict unset recovered $inst
      }
      leakage_swap $failing L
      leakage_refresh_parasitics
      lappend undone {*}$failing
    }

    # Undo the whole batch if a worst slack still fell
    # A path without a swapped cell can still slow down, through a slower slew on a side input or a lighter
    # load on the clock tree. The arrivals are invalidated first, because once single pins have been queried
    # after a swap, OpenSTA's running worst and total slack can count endpoints against a required time of
    # zero (-540 ps at SS on a scan input with 606 ps of slack).
    sta::arrivals_invalid
    set setup [sta::worst_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    if {$setup < $setup_floor || $hold < $start_hold} {
      leakage_message [format "batch %d: setup WNS %.2f ps or hold WNS %.2f ps fell, undoing the batch" $batch $setup $hold]
      set kept {}
      foreach inst $chosen {
        if {[dict exists $recovered $inst]} {
          lappend kept $inst
          lappend undone $inst
          dict unset recovered $inst
        }
      }
      leakage_swap $kept L
      leakage_refresh_parasitics
    }

    # Report the batch
    set counts [leakage_vt_mix]
    leakage_message [format "batch %d: %d tried down to %.1f ps of slack, %d undone, %d kept in all, %s, %s, %s" \
      $batch [llength $chosen] $lowest [llength $undone] [dict size $recovered] [leakage_mix_text $counts] \
      [leakage_slacks_text] [leakage_elapsed $start_time]]
  }

  leakage_message "[dict size $recovered] cells swapped to RVT in $batch batches, [leakage_mix_text $counts], [leakage_slacks_text], [leakage_elapsed $start_time]"
  return [dict size $recovered]
}

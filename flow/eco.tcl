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

# Repair slew, setup and hold where they fail
# repair_timing outside an incremental global route crashed in the router's callback on a flavour swap, and
# inside one it releases the wires of every net on a swapped cell, which costs a whole detailed route. So the
# repair runs, inside the incremental route, only where a slack is negative, and before the leakage recovery
# swaps any cell. Hold keeps 5 ps of margin for the rerouting and may use the HB delay cells as at the tree.
# Slews are repaired here too, on the extracted wires: the estimates of the earlier stages let through up to
# 42 pins over the Liberty limit.
set slew_violations [sta::max_slew_violation_count]
stage_message "eco: $slew_violations slew violations on the extracted wires"
set repaired [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0
  || $slew_violations > 0}]
if {$repaired} {
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  detailed_placement
  global_route -end_incremental

  # Read the extracted wires again
  # The incremental route leaves the nets without parasitics once the timing is searched in full, which read
  # +88.9 ps of setup and -24.5 ps of hold in the recovery's first batch after a repair of 27 cells. The nets
  # that the repair changed keep their routed wires until the route below.
  foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
  }
  corner_slacks eco "after repair"
} else {
  stage_message "eco: setup and hold met at both corners, no repair"
}

# Recover leakage
# LVT cells with slack to spare become RVT, which keeps the footprint and the wires. A swap may not take a slew
# past 300 ps, 20 ps under the Liberty limit, since the first full pass swapped drivers to RVT until their
# loads broke the limit at every corner.
source $flow_dir/leakage_recovery.tcl
recover_leakage 10 300 0.32
corner_slacks eco "after leakage recovery"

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

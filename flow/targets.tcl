# Target figures of the final design
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "targets: reading $::env(DESIGN_DB)"

# Formatting procedures
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc number {value} {
  return [format %.4f $value]
}
proc outline_entry {box} {
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  if {$width <= 0 || $height <= 0} {
    error "targets: empty outline"
  }
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set corners [lmap value $corners {number $value}]
  return [format {{"box": [%s], "width_um": %s, "height_um": %s, "aspect": %s}} \
    [join $corners {, }] [number $width] [number $height] [number [expr {$width / $height}]]]
}
proc quoted {items} {
  return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_entry [outline_entry $die]
set core_entry [outline_entry $core]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set margins [dict create \
  west [microns [expr {[$core xMin] - [$die xMin]}]] \
  east [microns [expr {[$die xMax] - [$core xMax]}]] \
  south [microns [expr {[$core yMin] - [$die yMin]}]] \
  north [microns [expr {[$die yMax] - [$core yMax]}]]]
foreach {name box} [list die $die core $core] {
  set width [microns [$box dx]]
  set height [microns [$box dy]]
  puts "targets: $name [number $width] x [number $height] um, aspect [number [expr {$width / $height}]]"
}

# Collect the nets of the clock tree
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
if {[dict size $clock_nets] == 0} {
  error "targets: the database has no clock net"
}

# Sort instances by kind
# Spare cells (spare_CLUSTER_KIND: gates, delay cells, flops and their ties) count apart, and within utilization.
# A cell other than a flop or clock gate with a pin on a clock net counts as clock tree. Hold and repair
# buffers are known only by the names that the resizer gives them, so a buffer it names otherwise counts as logic.
set kinds {logic flops clock_gates clock_tree hold_buffers repair_buffers spares taps fill tie macros}
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set flavours {LVT RVT SLVT other}
foreach flavour $flavours {
  dict set vt_counts $flavour 0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind taps
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } elseif {[string match ICG* $master_name]} {
    set kind clock_gates
  } elseif {[$master isSequential]} {
    set kind flops
  } else {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[dict exists $clock_nets [$iterm getNet]]} {
        set kind clock_tree
        break
      }
    }
    if {$kind eq "logic" && [regexp {^hold[0-9]+$} [$inst getName]]} {
      set kind hold_buffers
    } elseif {$kind eq "logic" && [regexp {^(input|output|place|wire|load_slew|max_cap|fanout|split|rebuffer)[0-9]+$} [$inst getName]]} {
      set kind repair_buffers
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]

  # Count the threshold flavour of cells with a function
  if {$kind in {macros fill taps}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> suffix]} {
    dict incr vt_counts other
  } else {
    dict incr vt_counts [dict get {L LVT R RVT SL SLVT} $suffix]
  }
}
if {$unplaced > 0} {
  error "targets: $unplaced instances are not placed"
}
foreach kind {logic flops taps macros} {
  if {[dict get $counts $kind] == 0} {
    error "targets: the database has no instance of kind $kind"
  }
}
foreach kind $kinds {
  puts "targets: [format {%-15s %7d cells %12.3f um2} $kind [dict get $counts $kind] [dict get $areas $kind]]"
}

# Utilization of everything placed but fill
set placed_area 0.0
foreach kind $kinds {
  if {$kind ne "fill"} {
    set placed_area [expr {$placed_area + [dict get $areas $kind]}]
  }
}
set utilization [expr {$placed_area / $core_area}]
puts "targets: utilization [number $utilization] ([number $placed_area] um2 over [number $core_area] um2)"

# Outline at the planned utilization and aspect
set planned_utilization 0.56
set planned_aspect 1.5
set planned_width [expr {sqrt($planned_aspect * $placed_area / $planned_utilization)}]
set planned_height [expr {$planned_width / $planned_aspect}]
set planned_die_width [expr {$planned_width + [dict get $margins west] + [dict get $margins east]}]
set planned_die_height [expr {$planned_height + [dict get $margins south] + [dict get $margins north]}]
puts "targets: core [number $planned_width] x [number $planned_height] um at $planned_utilization and $planned_aspect:1"

# Edges of the signal pins
set pin_entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edges {}
  set boxes 0
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      incr boxes
      if {[$pin_box xMin] <= [$die xMin]} {
        lappend edges west
      }
      if {[$pin_box xMax] >= [$die xMax]} {
        lappend edges east
      }
      if {[$pin_box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {[$pin_box yMax] >= [$die yMax]} {
        lappend edges north
      }
    }
  }
  if {$boxes == 0} {
    error "targets: terminal [$bterm getName] has no pin"
  }
  lappend pin_entries [format {{"name": "%s", "edges": %s}} [$bterm getName] [quoted [lsort -unique $edges]]]
}
if {[llength $pin_entries] == 0} {
  error "targets: the database has no signal terminal"
}
puts "targets: [llength $pin_entries] signal terminals"

# Threshold flavour shares
set vt_total 0
foreach flavour $flavours {
  incr vt_total [dict get $vt_counts $flavour]
}
set vt_entries {}
set percent_entries {}
foreach flavour $flavours {
  set count [dict get $vt_counts $flavour]
  set percent [expr {100.0 * $count / $vt_total}]
  lappend vt_entries "\"$flavour\": $count"
  lappend percent_entries "\"$flavour\": [number $percent]"
  puts "targets: [format {%-5s %7d cells %7.2f%%} $flavour $count $percent]"
}

# Write the report
set count_entries [lmap kind $kinds {format {"%s": %d} $kind [dict get $counts $kind]}]
set area_entries [lmap kind $kinds {format {"%s": %s} $kind [number [dict get $areas $kind]]}]
set margin_entries [lmap side {west east south north} {format {"%s": %s} $side [number [dict get $margins $side]]}]
set report [open $::env(TARGETS_REPORT) w]
puts $report "\{"
puts $report "  \"die\": $die_entry,"
puts $report "  \"core\": $core_entry,"
puts $report "  \"margins_um\": {[join $margin_entries {, }]},"
puts $report "  \"cell_counts\": {[join $count_entries {, }]},"
puts $report "  \"cell_areas_um2\": {[join $area_entries {, }]},"
puts $report "  \"utilization\": {\"placed_area_um2\": [number $placed_area], \"core_area_um2\": [number $core_area], \"value\": [number $utilization]},"
puts $report "  \"planned_outline\": {\"utilization\": $planned_utilization, \"aspect\": $planned_aspect, \"core_um\": \[[number $planned_width], [number $planned_height]\], \"die_um\": \[[number $planned_die_width], [number $planned_die_height]\]},"
puts $report "  \"vt_mix\": {\"cells\": $vt_total, \"counts\": {[join $vt_entries {, }]}, \"percent\": {[join $percent_entries {, }]}},"
puts $report "  \"pins\": \[\n    [join $pin_entries ",\n    "]\n  \]"
puts $report "\}"
close $report
puts "targets: report written to $::env(TARGETS_REPORT)"

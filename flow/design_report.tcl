# Design report for the floorplan check
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Formatting procedures
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box_list {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "\"$item\""
  }
  return "\[[join $words {, }]\]"
}
proc property {block name} {
  set found [odb::dbDoubleProperty_find $block $name]
  if {$found eq "NULL"} {
    error "design report: the database has no property $name"
  }
  return [$found getValue]
}

# Sort instances
set macros {}
set cells_by_y {}
set taps_by_y {}
set scan_flops 0
set plain_flops {}
set clock_gates 0
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  dict lappend cells_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    incr clock_gates
  } elseif {[$master isSequential]} {
    if {[string match SDFH* $master_name]} {
      incr scan_flops
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}

# Rows that hold cells but no tap
proc spans_inside {spans low high} {
  foreach span $spans {
    if {[lindex $span 0] >= $low && [lindex $span 1] <= $high} {
      return 1
    }
  }
  return 0
}
set untapped {}
set rows [$block getRows]
foreach row $rows {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set occupied [expr {[dict exists $cells_by_y $y] && [spans_inside [dict get $cells_by_y $y] [$row_box xMin] [$row_box xMax]]}]
  set tapped [expr {[dict exists $taps_by_y $y] && [spans_inside [dict get $taps_by_y $y] [$row_box xMin] [$row_box xMax]]}]
  if {$occupied && !$tapped} {
    lappend untapped [$row getName]
  }
}

# Macro entries with their distance to the nearest row
set macro_entries {}
foreach inst $macros {
  set box [$inst getBBox]
  set clearance 1e9
  foreach row $rows {
    set row_box [$row getBBox]
    set dx [expr {max(0, [$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
    set dy [expr {max(0, [$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
    set clearance [expr {min($clearance, max($dx, $dy))}]
  }
  lappend macro_entries [format {{"name": "%s", "master": "%s", "orient": "%s", "status": "%s", "box": %s, "row_clearance_um": %s}} \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box_list $box] [microns $clearance]]
}

# Pin edges
set die [$block getDieArea]
set pin_entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[$pin_box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$pin_box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$pin_box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$pin_box yMax] >= [$die yMax]} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  lappend pin_entries [format {{"name": "%s", "edges": %s}} [$bterm getName] [quoted [lsort -unique $edges]]]
}

# Supply strap layers
set supply_entries {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  lappend supply_entries [format {"%s": %s} $net_name [quoted [lsort -unique $layers]]]
}

# Routing layers
set tech [[ord::get_db] getTech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# Write the report
set report [open $::env(DESIGN_REPORT) w]
puts $report "\{"
puts $report "  \"settings\": {\"utilization\": [property $block utilization_target], \"aspect\": [property $block aspect_target], \"macro_halo_um\": [property $block macro_halo_um], \"min_routing_layer\": \"$min_layer\", \"max_routing_layer\": \"$max_layer\"},"
puts $report "  \"sizing\": {\"cell_area_um2\": [property $block sized_cell_area_um2], \"macro_area_um2\": [property $block sized_macro_area_um2]},"
puts $report "  \"die\": [box_list $die],"
puts $report "  \"core\": [box_list [$block getCoreArea]],"
puts $report "  \"cells\": {\"count\": $cell_count, \"area_um2\": [format %.3f $cell_area]},"
puts $report "  \"flops\": {\"scan\": $scan_flops, \"clock_gates\": $clock_gates, \"plain\": [quoted $plain_flops]},"
puts $report "  \"rows\": {\"count\": [llength $rows], \"occupied_without_tap\": [quoted $untapped]},"
puts $report "  \"supply_stripes\": {[join $supply_entries {, }]},"
puts $report "  \"macros\": \[\n    [join $macro_entries ",\n    "]\n  \],"
puts $report "  \"pins\": \[\n    [join $pin_entries ",\n    "]\n  \]"
puts $report "\}"
close $report
puts "flow: design report written to $::env(DESIGN_REPORT)"

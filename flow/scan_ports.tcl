# Scan ports and chain records

# Find the free south edge slots
# Scan ports move under the ends of their chains, clear of the other south pins and of the south macros.
proc scan_pin_slots {block} {
  global scan_pins_used scan_pin_macros scan_pin_pitch scan_pin_origin
  set die [$block getDieArea]
  set scan_pins_used {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend scan_pins_used [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set scan_pin_macros {}
  set halo 2000
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < [[$block getCoreArea] yMin] + $halo} {
      lappend scan_pin_macros [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
  set layer [[[ord::get_db] getTech] findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] scan_pin_origin count scan_pin_pitch
}

# Pick a free pin position near x
# place_pin puts a pin on the nearest M5 track, so the slot is taken on a track: an off-track slot 1 um from
# its neighbour was moved 0.96 um from it, under the interface's 1 um spacing.
proc pin_slot {block x} {
  global scan_pins_used scan_pin_macros scan_pin_pitch scan_pin_origin
  set die [$block getDieArea]
  set spacing 1000
  foreach span $scan_pin_macros {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set x [expr {$x - [lindex $span 0] < [lindex $span 1] - $x ? [lindex $span 0] : [lindex $span 1]}]
    }
  }
  set x [expr {max($x, [$die xMin] + 5000)}]
  set x [expr {min($x, [$die xMax] - 5000)}]
  set x [expr {$scan_pin_origin + int(round(double($x - $scan_pin_origin) / $scan_pin_pitch)) * $scan_pin_pitch}]
  if {$x < [$die xMin] + 5000} {
    set x [expr {$x + $scan_pin_pitch}]
  } elseif {$x > [$die xMax] - 5000} {
    set x [expr {$x - $scan_pin_pitch}]
  }
  set free 0
  while {!$free} {
    set free 1
    foreach used $scan_pins_used {
      if {abs($x - $used) < $spacing} {
        set free 0
        set x [expr {$x + $scan_pin_pitch}]
        break
      }
    }
  }
  lappend scan_pins_used $x
  return $x
}

# Place one scan port under a flop
proc place_scan_pin {block name x} {
  set box [[[$block findBTerm $name] getBPins] getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / 1000.0}]
  set height [expr {([$box yMax] - [$box yMin]) / 1000.0}]
  place_pin -pin_name $name -layer M5 -location [list [expr {[pin_slot $block $x] / 1000.0}] 0] \
    -pin_size [list $width $height] -force_to_die_boundary -placed_status
}

# Move a chain's ports under its ends
# The scan_out buffer follows its pin, as every other output buffer stands at its pin.
proc place_chain_ports {block chain first last} {
  place_scan_pin $block "scan_in\[$chain\]" [[$first getBBox] xMin]
  place_scan_pin $block "scan_out\[$chain\]" [[$last getBBox] xMin]
  set pin_box [[[$block findBTerm "scan_out\[$chain\]"] getBPins] getBBox]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "scan: scan_out_buffer_$chain is missing"
  }
  $buffer setLocation [expr {[$pin_box xMin] - [[$buffer getMaster] getWidth] / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# Write the chain report
# One line for each chain with its length and end flops, which the shift simulation reads.
proc write_scan_chains {path chains} {
  set report [open $path w]
  puts $report "chain length first last"
  set chain 0
  foreach flops $chains {
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Measure the chain
    set length 0
    set previous $first
    foreach inst [lrange $flops 1 end] {
      set a [$previous getBBox]
      set b [$inst getBBox]
      set length [expr {$length + abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
      set previous $inst
    }
    puts $report "$chain [llength $flops] [$first getName] [$last getName]"
    stage_message [format "scan: chain %d, %d flops, %.0f um between flops, from %s to %s" \
      $chain [llength $flops] [expr {$length / 1000.0}] [$first getName] [$last getName]]
    incr chain
  }
  close $report
}

# Check that every scan flop sits in exactly one chain
proc check_scan_chains {block chains} {
  set stitched {}
  foreach flops $chains {
    foreach inst $flops {
      if {[dict exists $stitched $inst]} {
        error "scan: [$inst getName] is stitched twice"
      }
      dict set stitched $inst 1
    }
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
      if {![dict exists $stitched $inst]} {
        error "scan: [$inst getName] lies in no chain"
      }
    }
  }
  if {$total != [dict size $stitched]} {
    error "scan: [dict size $stitched] flops stitched, $total scan flops in the design"
  }
  stage_message "scan: each of the $total scan flops stitched once"
}

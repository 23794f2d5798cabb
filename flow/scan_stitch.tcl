# Scan chain stitching
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan_ports.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_total [llength $flops]
stage_message "scan: $flop_total scan flops"

# Split the die into vertical bands
# Each band holds an equal share of the flops, so the chain lengths differ by one at most.
set flops [lsort -integer -index 1 $flops]
set bands {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_total / $chain_count}]
  lappend bands [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# Keep the reset synchronizer in one band
# Its two stages must follow each other in one chain. Where they fall in two bands, the second stage joins the
# first, and the flop of that band nearest the other band moves over in its place, so no length changes.
set sync_first [$block findInst u_reset_sync.stage_first_reg]
set sync_second [$block findInst u_reset_sync.stage_second_reg]
if {$sync_first eq "NULL" || $sync_second eq "NULL"} {
  error "scan: the reset synchronizer flops are missing"
}
proc band_of {bands inst} {
  for {set index 0} {$index < [llength $bands]} {incr index} {
    if {[lsearch -exact -index 0 [lindex $bands $index] $inst] >= 0} {
      return $index
    }
  }
  error "scan: [$inst getName] lies in no band"
}
set first_band [band_of $bands $sync_first]
set second_band [band_of $bands $sync_second]
if {$first_band != $second_band} {
  set first_items [lindex $bands $first_band]
  set second_items [lindex $bands $second_band]
  set second_index [lsearch -exact -index 0 $second_items $sync_second]
  set second_item [lindex $second_items $second_index]
  set second_items [lreplace $second_items $second_index $second_index]
  set candidates [expr {$second_band > $first_band ? [lreverse $first_items] : $first_items}]
  foreach item $candidates {
    if {[lindex $item 0] ne $sync_first} {
      set moved $item
      break
    }
  }
  set moved_index [lsearch -exact $first_items $moved]
  set first_items [lsort -integer -index 1 [lreplace $first_items $moved_index $moved_index $second_item]]
  set second_items [lsort -integer -index 1 [concat $second_items [list $moved]]]
  lset bands $first_band $first_items
  lset bands $second_band $second_items
  stage_message "scan: [[lindex $moved 0] getName] moved from band $first_band to band $second_band for the synchronizer"
}

# Order one half band by rows
# Strips ten rows high are walked in alternate directions, northwards or southwards.
proc snake {flops northwards} {
  set strip_height 2700
  set keyed {}
  foreach flop $flops {
    set strip [expr {[lindex $flop 2] / $strip_height}]
    set x [lindex $flop 1]
    if {$strip % 2 == 1} {
      set x [expr {-$x}]
    }
    if {!$northwards} {
      set strip [expr {-$strip}]
    }
    lappend keyed [list $strip $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order each band
# A chain runs north along the west half of its band and back south along the east half,
# so that both of its ends lie near the south edge with the scan ports.
set chains {}
foreach band $bands {
  set half [expr {[llength $band] / 2}]
  set west [snake [lrange $band 0 [expr {$half - 1}]] 1]
  set east [snake [lrange $band $half end] 0]
  set chain {}
  foreach flop [concat $west $east] {
    lappend chain [lindex $flop 0]
  }
  lappend chains $chain
}

# End a chain with the reset synchronizer
# The pair hangs on an early clock branch of its own. Stitched last, the second stage feeds only the gated
# scan_out and the link into the first stage runs from a later clock into an earlier one, which adds to its
# hold margin. A link out of the pair into a flop on a later leaf missed hold at FF by 7.8 ps in release 1.1.
set reordered {}
foreach chain $chains {
  set rest {}
  foreach inst $chain {
    if {$inst ne $sync_first && $inst ne $sync_second} {
      lappend rest $inst
    }
  }
  if {[lsearch -exact $chain $sync_first] >= 0} {
    lappend rest $sync_first $sync_second
  }
  lappend reordered $rest
}
set chains $reordered

# Remove the scan input ties
# Each SI was tied low by a cell of its own at the swap; any other driver there is an error.
set removed 0
foreach chain $chains {
  foreach inst $chain {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $si} {
        continue
      }
      set driver [$iterm getInst]
      if {![string match TIELO* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "scan: [$inst getName]/SI is driven by [$driver getName], not by a tie of its own"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    incr removed
  }
}
stage_message "scan: $removed scan input ties removed"

# Find the south edge pin slots
scan_pin_slots $block

# Find the buffered scan enable
set scan_port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $scan_port_loads] != 1} {
  error "scan: the scan_en port drives [llength $scan_port_loads] pins, not one input buffer"
}
set scan_enable_net [[[lindex $scan_port_loads 0] getInst] findITerm Y]
set scan_enable_net [$scan_enable_net getNet]

# Create a port gate beside a flop
# The gate passes the chain end only while scan_en is high, so that case analysis in mode func cuts every
# path between a scan port and a chain end. The scan enable tree takes its enable pin as one of its loads.
proc port_gate {block name inst input output} {
  global scan_enable_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] $name]
  set box [$inst getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $output
}

# Stitch the chains
# SDFH has only QN, so every stage inverts. Each flop's QN net also feeds the next SI, and both ports of a
# chain pass a gate with the scan enable.
set chain 0
foreach flops $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  port_gate $block "scan_in_gate_$chain" $first $in_net $head_net
  [$first findITerm SI] connect $head_net
  set previous $first
  foreach inst [lrange $flops 1 end] {
    set output [[$previous findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_link_[$previous getName]"]
      [$previous findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
    set previous $inst
  }

  # Replace the constant on scan_out
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set tail_net [[$last findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
    [$last findITerm QN] connect $tail_net
  }
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  port_gate $block "scan_out_gate_$chain" $last $tail_net $gate_net

  # Buffer scan_out at its pin
  # Every other output leaves through a buffer at its pin, which the hand-off views rely on.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $out_net

  # Move the ports under the chain ends
  place_chain_ports $block $chain $first $last
  incr chain
}

# Report the chains
write_scan_chains $build/reports/3_2_scan_chains.txt $chains

# Check that every scan flop sits in exactly one chain
check_scan_chains $block $chains
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm L] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        error "scan: [[$iterm getInst] getName]/SI is still tied low"
      }
    }
  }
}

# Legalize the port gates
detailed_placement
check_placement -verbose
global_connect
stage_message "scan: placement legal after stitching"

# Save
write_db $build/3_2_scan.odb
write_verilog $build/3_2_scan.v

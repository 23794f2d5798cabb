# Scan chain restitching through the clock tree
source $::env(FLOW_DIR)/scan_ports.tcl

# Walk the clock tree below a net
# Each net records its child nets, through buffers and clock gates, and the scan flops that it clocks. A clock
# gate's output starts a branch, as does a slice branch root, which slice_branches.tcl names clkbuf_*_root.
# Inverters without an output are the tree builder's dummy loads.
proc scan_tree_walk {net branch} {
  global scan_tree_children scan_tree_flops scan_tree_branch
  if {[info exists scan_tree_branch($net)]} {
    error "scan: the clock tree reaches [$net getName] twice"
  }
  set scan_tree_branch($net) $branch
  set scan_tree_children($net) {}
  set scan_tree_flops($net) {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
      set output [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set child [$output getNet]
      set child_branch $branch
      if {[string match ICG* $master_name] || [regexp {^clkbuf_.+_root$} [$inst getName]]} {
        set child_branch [$child getName]
      }
      lappend scan_tree_children($net) $child
      scan_tree_walk $child $child_branch
    } elseif {[string match SDFH* $master_name] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend scan_tree_flops($net) $inst
    } elseif {[$master isBlock]} {
      continue
    } elseif {[string match *INV* $master_name] && [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    } else {
      error "scan: clock net [$net getName] drives [$inst getName]/[[$pin getMTerm] getName] ($master_name),\
        which is no buffer, clock gate, scan flop, macro or dummy load"
    }
  }
}

# Find the centre of an instance
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sum the flops below a net
# Each net gets the mean arrival and the centre of the scan flops below it, and the flops on the net itself
# form a leaf of their own even where the net also drives buffers.
proc scan_tree_sum {net} {
  global scan_tree_children scan_tree_flops scan_tree_summary scan_arrival scan_excluded
  set count 0
  set arrival 0.0
  set x 0
  set y 0
  set leaf_flops {}
  foreach inst $scan_tree_flops($net) {
    if {[lsearch -exact $scan_excluded $inst] < 0} {
      lappend leaf_flops $inst
    }
  }
  foreach inst $leaf_flops {
    lassign [scan_centre $inst] flop_x flop_y
    set arrival [expr {$arrival + [dict get $scan_arrival $inst]}]
    incr x $flop_x
    incr y $flop_y
  }
  set leaf_count [llength $leaf_flops]
  if {$leaf_count} {
    set scan_tree_summary(leaf,$net) [list [expr {$arrival / $leaf_count}] [expr {$x / $leaf_count}] [expr {$y / $leaf_count}]]
  }
  set count $leaf_count
  foreach child $scan_tree_children($net) {
    lassign [scan_tree_sum $child] child_count child_arrival child_x child_y
    set count [expr {$count + $child_count}]
    set arrival [expr {$arrival + $child_count * $child_arrival}]
    set x [expr {$x + $child_count * $child_x}]
    set y [expr {$y + $child_count * $child_y}]
  }
  if {$count == 0} {
    return {0 0.0 0 0}
  }
  set summary [list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}]]
  set scan_tree_summary(net,$net) $summary
  return [list $count {*}$summary]
}

# Pick the next candidate
# Candidates are lists of arrival, x, y and item. The latest arrival wins, and among those within 1 ps of it
# the one nearest to the end of the chain so far.
proc scan_pick {candidates} {
  global scan_position
  set latest [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 0}]]
  lassign $scan_position position_x position_y
  set best ""
  set best_distance 0
  set index 0
  foreach candidate $candidates {
    lassign $candidate arrival x y
    set distance [expr {abs($x - $position_x) + abs($y - $position_y)}]
    if {$arrival >= $latest - 1.0 && ($best eq "" || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Order the tree below a net depth first
proc scan_tree_order {net} {
  global scan_tree_children scan_tree_flops scan_tree_summary scan_arrival scan_excluded scan_position scan_sequence
  set candidates {}
  foreach child $scan_tree_children($net) {
    if {[info exists scan_tree_summary(net,$child)]} {
      lappend candidates [list {*}$scan_tree_summary(net,$child) [list net $child]]
    }
  }
  if {[info exists scan_tree_summary(leaf,$net)]} {
    lappend candidates [list {*}$scan_tree_summary(leaf,$net) [list leaf $net]]
  }
  while {[llength $candidates]} {
    set index [scan_pick $candidates]
    lassign [lindex [lindex $candidates $index] 3] kind item
    set candidates [lreplace $candidates $index $index]
    if {$kind eq "net"} {
      scan_tree_order $item
      continue
    }

    # Order the flops of one leaf
    set flops {}
    foreach inst $scan_tree_flops($item) {
      if {[lsearch -exact $scan_excluded $inst] < 0} {
        lappend flops [list [dict get $scan_arrival $inst] {*}[scan_centre $inst] $inst]
      }
    }
    while {[llength $flops]} {
      set flop_index [scan_pick $flops]
      lassign [lindex $flops $flop_index] arrival x y inst
      set flops [lreplace $flops $flop_index $flop_index]
      lappend scan_sequence $inst
      set scan_position [list $x $y]
    }
  }
}

# Restitch the chains through the clock tree
# The tree stage calls this once the tree is built and balanced, before its repairs. The chains are cut from one
# depth-first walk of the tree, so that neighbouring leaves share their deepest buffer. The children of a net go
# by the mean arrival at FF of their flops and the flops of a leaf by their own, later first; arrivals within
# 1 ps of the latest count as tied, and the one nearest the chain's last flop goes first. The walk starts at the
# clk pin. The flops keep their places; the port gates and scan_out buffers move, and the caller's
# detailed_placement legalizes them.
proc scan_restitch {block build} {
  global scan_tree_children scan_tree_flops scan_tree_branch scan_tree_summary scan_arrival scan_excluded
  global scan_position scan_sequence
  array unset scan_tree_children
  array unset scan_tree_flops
  array unset scan_tree_branch
  array unset scan_tree_summary
  stage_message "scan: restitching the chains through the clock tree"

  # Walk the tree from the clk port
  set clock_net [[$block findBTerm clk] getNet]
  scan_tree_walk $clock_net [$clock_net getName]
  set leaf_count 0
  set branches {}
  foreach net [array names scan_tree_flops] {
    if {[llength $scan_tree_flops($net)]} {
      incr leaf_count
      dict set branches $scan_tree_branch($net) 1
    }
  }
  stage_message "scan: [array size scan_tree_branch] clock nets, $leaf_count of them clock scan flops, in\
    [dict size $branches] branches"

  # Collect the scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flop_total [llength $flops]
  set walked 0
  foreach net [array names scan_tree_flops] {
    incr walked [llength $scan_tree_flops($net)]
  }
  if {$walked != $flop_total} {
    error "scan: the clock tree reaches $walked of the $flop_total scan flops"
  }

  # Read the clock arrivals at FF
  # Hold on a link is judged at the fast corner, so the fast arrivals order the chains. Each is the midpoint of
  # the early and late arrival at the flop's CLK pin.
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name pins means
  if {![dict exists $means fast]} {
    error "scan: no propagated clock arrivals at the fast corner"
  }
  set by_name {}
  dict for {pin corners} $pins {
    dict set by_name [sta::get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners fast]]
  }
  set scan_arrival {}
  foreach inst $flops {
    # The database keeps a backslash before each bracket of a name, which the timer's names lack
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $by_name $name]} {
      error "scan: no clock arrival at $name/CLK"
    }
    dict set scan_arrival $inst [dict get $by_name $name]
  }
  stage_message [format "scan: clock arrivals at FF read, register mean %.1f ps" \
    [sta::time_sta_ui [dict get $means fast]]]

  # Find the reset synchronizer
  set sync_first [$block findInst u_reset_sync.stage_first_reg]
  set sync_second [$block findInst u_reset_sync.stage_second_reg]
  if {$sync_first eq "NULL" || $sync_second eq "NULL"} {
    error "scan: the reset synchronizer flops are missing"
  }
  set scan_excluded [list $sync_first $sync_second]

  # Order the flops depth first
  set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set scan_position [list [$root_box xMin] [$root_box yMin]]
  set scan_sequence {}
  scan_tree_sum $clock_net
  scan_tree_order $clock_net
  if {[llength $scan_sequence] != $flop_total - 2} {
    error "scan: the walk ordered [llength $scan_sequence] flops, [expr {$flop_total - 2}] expected"
  }

  # Pick the flop that feeds the synchronizer
  # The latest flop of the design leaves its depth-first place to feed the first stage, so that the link into
  # the pair runs from a later clock into an earlier one.
  set feeder ""
  foreach inst $scan_sequence {
    if {$feeder eq "" || [dict get $scan_arrival $inst] > [dict get $scan_arrival $feeder]} {
      set feeder $inst
    }
  }
  set sync_margin_ps 25.0
  set sync_arrival [dict get $scan_arrival $sync_first]
  set feeder_arrival [dict get $scan_arrival $feeder]
  set sync_margin [expr {$feeder_arrival - $sync_arrival}]
  set feeder_index [lsearch -exact $scan_sequence $feeder]
  set scan_sequence [lreplace $scan_sequence $feeder_index $feeder_index]
  stage_message [format "scan: %s at %.1f ps feeds the synchronizer's first stage at %.1f ps at FF, %+.1f ps" \
    [$feeder getName] $feeder_arrival $sync_arrival $sync_margin]
  if {$sync_margin < $sync_margin_ps} {
    stage_message [format "scan: WARNING, the link into the synchronizer's first stage has %.1f ps of clock\
      margin at FF, less than %.0f ps, and no scan flop arrives later than %s" $sync_margin $sync_margin_ps \
      [$feeder getName]]
  }

  # Cut the sequence into chains
  # Lengths differ by one flop at most, and chain 7 ends with the feeder and the synchronizer pair.
  set chain_count 8
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $flop_total / $chain_count - $chain * $flop_total / $chain_count}]
    if {$chain == $chain_count - 1} {
      lappend chains [concat [lrange $scan_sequence $start end] [list $feeder $sync_first $sync_second]]
    } else {
      lappend chains [lrange $scan_sequence $start [expr {$start + $length - 1}]]
    }
    incr start $length
  }
  check_scan_chains $block $chains

  # Count the leaf changes and branch crossings
  # A branch crossing is printed with the arrivals at FF of its launching and capturing flop.
  set chain 0
  set leaf_total 0
  set crossing_total 0
  foreach chain_flops $chains {
    set leaf_changes 0
    set crossings 0
    set later 0
    set worst 0.0
    set previous [lindex $chain_flops 0]
    foreach inst [lrange $chain_flops 1 end] {
      set launch_net [[$previous findITerm CLK] getNet]
      set capture_net [[$inst findITerm CLK] getNet]
      set launch [dict get $scan_arrival $previous]
      set capture [dict get $scan_arrival $inst]
      if {$launch_net ne $capture_net} {
        incr leaf_changes
      }
      if {$capture > $launch} {
        incr later
        set worst [expr {max($worst, $capture - $launch)}]
      }
      if {$scan_tree_branch($launch_net) ne $scan_tree_branch($capture_net)} {
        incr crossings
        stage_message [format "scan: chain %d crosses from %s to %s, %s at %.1f ps into %s at %.1f ps at FF" \
          $chain $scan_tree_branch($launch_net) $scan_tree_branch($capture_net) [$previous getName] $launch \
          [$inst getName] $capture]
      }
      set previous $inst
    }
    stage_message [format "scan: chain %d, %d flops, %d leaf changes, %d branch crossings, %d links into a later\
      clock at FF, the worst %.1f ps later" $chain [llength $chain_flops] $leaf_changes $crossings $later $worst]
    incr leaf_total $leaf_changes
    incr crossing_total $crossings
    incr chain
  }
  stage_message "scan: $leaf_total leaf changes and $crossing_total branch crossings in all"

  # Free the scan inputs and the chain tails
  # The chains were stitched before the tree and before any repair, so every SI is driven by a flop's QN or a
  # port gate; anything else would be cut out of the chain unseen.
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
      error "scan: [$inst getName]/SI is open"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || !([string match SDFH* [[[$driver getInst] getMaster] getName]]
        || [string match scan_in_gate_* [[$driver getInst] getName]])} {
      error "scan: [$inst getName]/SI is driven by neither a scan flop nor a port gate"
    }
    $si disconnect
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    set head_net [$block findNet "scan_head_$chain"]
    if {$gate eq "NULL" || [$block findInst "scan_in_gate_$chain"] eq "NULL" || $head_net eq "NULL"} {
      error "scan: the port gates or the head net of chain $chain are missing"
    }
    [$gate findITerm A] disconnect
  }

  # Remove the scan-only nets left without loads
  set unused {}
  foreach net [$block getNets] {
    if {[regexp {^scan_(link|tail)_} [$net getName]] && [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
      lappend unused $net
    }
  }
  foreach net $unused {
    odb::dbNet_destroy $net
  }
  stage_message "scan: [llength $unused] scan-only nets removed"

  # Find the scan enable tree's buffers
  set enable_drivers {}
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend enable_drivers $inst
    }
  }
  if {[llength $enable_drivers] == 0} {
    error "scan: no scan enable buffer found"
  }

  # Stitch the chains
  # SDFH has only QN, so every stage inverts; a QN net that carries no function gets a link net of its own.
  scan_pin_slots $block
  set link_reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set link_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set link_buffers 0
  set chain 0
  foreach chain_flops $chains {
    set first [lindex $chain_flops 0]
    set last [lindex $chain_flops end]
    [$first findITerm SI] connect [$block findNet "scan_head_$chain"]
    set previous $first
    foreach inst [concat [lrange $chain_flops 1 end] [list ""]] {
      set output [[$previous findITerm QN] getNet]
      if {$output eq "NULL"} {
        set name [expr {$inst eq "" ? "scan_tail_$chain" : "scan_link_[$previous getName]"}]
        set output [odb::dbNet_create $block $name]
        if {$output eq "NULL"} {
          error "scan: net $name exists already"
        }
        [$previous findITerm QN] connect $output
      }
      if {$inst eq ""} {
        [[$block findInst "scan_out_gate_$chain"] findITerm A] connect $output
      } else {
        # A long link takes a buffer beside its driver
        # One link of 140 um hung on its driver's functional net, and extraction read 322 ps at its SI pin at
        # SS (limit 320) after repairs that had seen it within limits on the estimate.
        lassign [scan_centre $previous] from_x from_y
        lassign [scan_centre $inst] to_x to_y
        if {abs($to_x - $from_x) + abs($to_y - $from_y) > $link_reach} {
          set buffer [odb::dbInst_create $block $link_master "scan_linkbuf_[$previous getName]"]
          set link [odb::dbNet_create $block "scan_linkbuf_[$previous getName]_net"]
          if {$buffer eq "NULL" || $link eq "NULL"} {
            error "scan: link buffer after [$previous getName] exists already"
          }
          [$buffer findITerm A] connect $output
          [$buffer findITerm Y] connect $link
          $buffer setLocation [expr {int($from_x)}] [expr {int($from_y)}]
          $buffer setPlacementStatus PLACED
          set output $link
          incr link_buffers
        }
        [$inst findITerm SI] connect $output
        set previous $inst
      }
    }

    # Move the port gates to their pins
    # The gates stand at the south edge, where the scan enable tree reaches them with a short wire, and the chain
    # ends take the long wire instead. Each enable input moves to the scan enable net whose driver is nearest.
    place_chain_ports $block $chain $first $last
    set distances {}
    foreach {name port} [list "scan_in_gate_$chain" "scan_in\[$chain\]" "scan_out_gate_$chain" "scan_out\[$chain\]"] {
      set gate [$block findInst $name]
      set pin_box [[[$block findBTerm $port] getBPins] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
      set y [expr {[[$block getCoreArea] yMin] + [[$gate getMaster] getHeight]}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set nearest ""
      foreach driver $enable_drivers {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set enable_net [[$driver findITerm Y] getNet]
        }
      }
      [$gate findITerm B] disconnect
      [$gate findITerm B] connect $enable_net
      lappend distances [expr {$nearest / 1000.0}]
    }
    stage_message [format "scan: chain %d port gates at their pins, enable drivers %.0f and %.0f um away" $chain {*}$distances]
    incr chain
  }

  stage_message "scan: $link_buffers links longer than 50 um buffered beside their drivers"

  # Report the chains
  file mkdir $build/reports
  write_scan_chains $build/reports/4_cts_scan_chains.txt $chains
  stage_message "scan: chains restitched, report in $build/reports/4_cts_scan_chains.txt"
}

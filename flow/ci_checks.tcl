# Checks through global placement
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set failures {}

# Run check_setup on the constraints read
proc check_constraints {report} {
  check_setup -verbose > $report
  set text [string trim [exec cat $report]]
  if {$text ne ""} {
    puts $text
    return [list "check_setup reports unconstrained or unclocked items"]
  }
  stage_message "ci: check_setup done"
  return {}
}

# Report the failures and stop
proc finish {failures} {
  foreach failure $failures {
    puts "flow: FAIL, $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  stage_message "ci: all checks passed"
  exit
}

# Check the shift constraints
# Shift holds only test_mode by case analysis, so its constraints get the same setup check as the functional ones.
if {$::env(CHECK_MODE) eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  source $flow_dir/parasitics.tcl
  finish [check_constraints $build/reports/ci_check_setup_shift.txt]
}

# Find the loads of a net through buffers
# The gates between the scan ports and the chain ends pass their A input like a buffer.
proc buffered_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set port_gate [expr {[string match scan_*_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] && !$port_gate} {
        lappend loads [list pin $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

# Check the scan flops
# Every flop other than a clock gate must be a scan flop with SE on scan_en, through buffers at most.
set enabled {}
foreach load [buffered_loads [[$block findBTerm scan_en] getNet]] {
  if {[lindex $load 0] eq "pin"} {
    set iterm [lindex $load 1]
    dict set enabled "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set scan_flops {}
set plain_flops {}
set disabled {}
set tied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![string match SDFH* $master_name]} {
    lappend plain_flops $name
    continue
  }
  lappend scan_flops $inst
  if {![dict exists $enabled $name/SE]} {
    lappend disabled $name
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL"} {
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
}
stage_message "ci: [llength $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $disabled] scan flops with SE off scan_en"
if {![llength $scan_flops]} {
  lappend failures "the design has no scan flop"
}
if {[llength $plain_flops]} {
  lappend failures "[llength $plain_flops] plain flops, such as [lrange $plain_flops 0 4]"
}
if {[llength $disabled]} {
  lappend failures "[llength $disabled] scan flops with SE off scan_en, such as [lrange $disabled 0 4]"
}

# Check the scan port gates
# Each gate between a scan port and a chain end must take scan_en, so that mode func cuts the path.
foreach inst [$block getInsts] {
  if {[string match scan_*_gate_* [$inst getName]] && ![dict exists $enabled [$inst getName]/B]} {
    lappend failures "scan port gate [$inst getName] with B off scan_en"
  }
}

# Check the scan ports
set chain_count 8
set ports {scan_in 0 scan_out 0}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[\d+\]$} [$bterm getName] -> direction]} {
    dict incr ports $direction
  }
}
dict for {direction count} $ports {
  if {$count != $chain_count} {
    lappend failures "$count $direction ports, $chain_count chains planned"
  }
}

# Walk the chains
# Before stitching every SI is tied low, and only the flops and ports can be judged. Once stitched, each
# chain must run from scan_in to scan_out of its own index, and the lengths may differ by one flop at most.
if {$tied == [llength $scan_flops]} {
  stage_message "ci: chains not stitched yet, $tied scan inputs tied low"
} else {
  set chained {}
  set lengths {}
  set complete {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend failures "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set order {}
    set end ""
    while {$end eq ""} {
      set next {}
      foreach load [buffered_loads $net] {
        lassign $load kind object
        if {$kind eq "port" && [string match scan_out* [$object getName]]} {
          lappend next $load
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        set end "a break after $length flops, where [llength $next] scan loads follow"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      set inst [$object getInst]
      if {[dict exists $chained [$inst getName]]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      lappend order [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "a break after $length flops, at an open QN"
      }
    }
    stage_message "ci: scan chain $chain, $length flops, from scan_in\[$chain\] to $end"
    if {$end eq "scan_out\[$chain\]"} {
      lappend lengths $length
      dict set complete $chain $order
    } else {
      lappend failures "scan chain $chain ends in $end"
    }
  }
  if {[llength $lengths] != $chain_count} {
    lappend failures "[llength $lengths] complete scan chains, $chain_count planned"
  }

  # Check the buffers at scan_out
  # Each scan_out pin is driven by a buffer whose input comes from the chain's port gate.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend failures "scan_out\[$chain\] is missing or unconnected"
      continue
    }
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gate ""
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [[$iterm getInst] getName]
        }
      }
    }
    if {![string match scan_out_gate_* $gate]} {
      set name [expr {$driver eq "" ? "nothing" : [$driver getName]}]
      lappend failures "scan_out\[$chain\] driven by $name, not by a buffer after its port gate"
    }
  }
  set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
  if {$unchained} {
    lappend failures "$unchained scan flops lie in no chain"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend failures "scan chain lengths [lsort -integer -unique $lengths] differ by more than one flop"
  }

  # Check the reset synchronizer's place
  # The first stage must come immediately before the second, and the second must end a complete chain, its QN
  # feeding no scan input, so that no scan link runs out of the pair into a later clock.
  set sync_first u_reset_sync.stage_first_reg
  set sync_second u_reset_sync.stage_second_reg
  set sync_chain ""
  dict for {chain order} $complete {
    if {[lsearch -exact $order $sync_second] >= 0} {
      set sync_chain $chain
    }
  }
  set second_inst [$block findInst $sync_second]
  if {[$block findInst $sync_first] eq "NULL" || $second_inst eq "NULL"} {
    lappend failures "the reset synchronizer flops are missing"
  } elseif {$sync_chain eq ""} {
    lappend failures "the reset synchronizer's second stage lies in no complete chain"
  } else {
    set order [dict get $complete $sync_chain]
    set second_index [lsearch -exact $order $sync_second]
    if {[lindex $order [expr {$second_index - 1}]] ne $sync_first || $second_index == 0} {
      lappend failures "the reset synchronizer's first stage is not immediately before its second stage in chain $sync_chain"
    }
    if {$second_index != [llength $order] - 1} {
      lappend failures "the reset synchronizer's second stage is not last in chain $sync_chain"
    }
    set scan_loads {}
    foreach load [buffered_loads [[$second_inst findITerm QN] getNet]] {
      lassign $load kind object
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend scan_loads [[$object getInst] getName]
      }
    }
    if {[llength $scan_loads]} {
      lappend failures "the reset synchronizer's second stage feeds the scan input of [lrange $scan_loads 0 4]"
    }
    stage_message "ci: reset synchronizer in chain $sync_chain, first stage at flop\
      [expr {[lsearch -exact $order $sync_first] + 1}] and second stage at flop [expr {$second_index + 1}] of\
      [llength $order], the second stage feeding [llength $scan_loads] scan inputs"
  }
}

# Stop here for the chains alone
if {$::env(CHECK_MODE) eq "scan"} {
  finish $failures
}

# Set up timing
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Check the timing setup
lappend failures {*}[check_constraints $build/reports/ci_check_setup.txt]

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
stage_message "ci: [llength $macros] macros checked"

# Check the supply pins
# The grid itself passed check_power_grid in its own stage, before any cell was placed.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are unconnected"
}
stage_message "ci: supply connections checked"

# Verdict
finish $failures

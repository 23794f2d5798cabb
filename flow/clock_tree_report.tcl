# Clock tree report at one corner
set build $::env(BUILD)
set flow_dir $::env(FLOW_DIR)
set stage $::env(TREE_STAGE)
set corner $::env(TREE_CORNER)
set output $::env(TREE_OUTPUT)
set chain_report $::env(TREE_CHAINS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc report_message {text} {
  puts "tree report: $text"
}

# Check the inputs
if {$corner ni {SS TT FF}} {
  error "tree report: TREE_CORNER must be SS, TT or FF, not '$corner'"
}
if {$stage ni {4_cts 5_1_grt 6_final}} {
  error "tree report: TREE_STAGE must be 4_cts, 5_1_grt or 6_final, not '$stage'"
}
foreach file [list $build/$stage.odb $chain_report] {
  if {![file readable $file]} {
    error "tree report: cannot read $file"
  }
}

# Read one corner's Liberty
# Only this corner's views are loaded, so that no figure mixes corners. The macros have a typical view only,
# derated by the constraints.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Read the stage and its parasitics
read_db $build/$stage.odb
source $flow_dir/parasitics.tcl
if {$stage eq "6_final"} {
  if {![file readable $build/6_final.spef]} {
    error "tree report: cannot read $build/6_final.spef, the final stage's extraction"
  }
  read_spef $build/6_final.spef
  set parasitics "extracted parasitics (6_final.spef)"
} elseif {$stage eq "5_1_grt"} {
  # The database keeps the global route's guides, which the estimator reads back as routes.
  if {![grt::have_routes]} {
    error "tree report: $stage.odb has no global routes to estimate from"
  }
  estimate_parasitics -global_routing
  set parasitics "global routing estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Read the functional constraints with the clock propagated
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {![get_property [get_clocks clk] is_propagated]} {
  error "tree report: clock clk is not propagated"
}
report_message "$stage at $corner, $parasitics, constraints $::env(FUNC_SDC)"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set records [open $output.partial w]
puts $records [join [list session $stage $corner $parasitics] \t]

proc sta_pin {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "tree report: no timing pin for $name"
  }
  return [lindex $pins 0]
}

proc arrival_of {term} {
  set pin [sta_pin $term]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival eq "INF" || $arrival <= 0.0} {
    error "tree report: no clock arrival at [get_full_name $pin] ('$arrival')"
  }
  return $arrival
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Single-input combinational cells pass the clock on: buffers, inverters and delay cells
proc single_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return NULL
  }
  set inputs 0
  set result NULL
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      set result $term
    }
  }
  return [expr {$inputs == 1 ? $result : "NULL"}]
}

# Walk the clock network from the clk port
# The walk passes buffers, inverters and the clock gates (CLK to GCLK) and stops at register and SRAM clock pins.
set clock_nets {}
set clock_inputs {}
set sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    lappend clock_inputs $term
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      lappend sinks $term
    } elseif {[is_clock_gate $inst]} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } else {
      set next [single_output $inst]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend pending [$next getNet]
      }
    }
  }
}
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]] && [llength [$net getITerms]] > 1} {
    incr stray
  }
}
report_message "[dict size $clock_nets] clock nets, [llength $clock_inputs] input pins, [llength $sinks] sinks;\
 $stray nets typed CLOCK lie outside the walk"
puts $records [join [list count clock_nets [dict size $clock_nets]] \t]
puts $records [join [list count clock_inputs [llength $clock_inputs]] \t]
puts $records [join [list count clock_typed_outside $stray] \t]

# Name the branch of a clock sink
# A sink behind a clock gate takes the gate's name. Slice, output-slot and synchronizer registers take their
# group's name, and any other register is on the free branch.
proc branch_of {inst} {
  set name [$inst getName]
  if {[regexp {^u_reset_sync\.} $name]} {
    return synchronizer
  }
  if {[regexp {^u_input_slice[._]} $name]} {
    return input_slice
  }
  if {[regexp {^(u_output_slice|m_axis)[._]} $name]} {
    return output_slice
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    if {[is_clock_gate [$driver getInst]]} {
      return [gate_branch [$driver getInst]]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      error "tree report: the clock path of $name passes [[$driver getInst] getName], which has no input A"
    }
    set net [$input getNet]
  }
  error "tree report: no root above the clock pin of $name"
}

proc gate_branch {gate} {
  regsub {^u_(.*)_clock_gate\.u_icg$} [$gate getName] {\1} name
  return ${name}_gated
}

# Collect the arrivals
# Every clock gate names a branch, and so do the four groups below, so a branch without registers is an error.
set branches {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    dict set branches [gate_branch $inst] {}
  }
}
foreach branch {free input_slice output_slice synchronizer} {
  dict set branches $branch {}
}
set registers {}
set srams {}
foreach term $sinks {
  set inst [$term getInst]
  set arrival [arrival_of $term]
  set name [get_full_name [sta_pin $term]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend srams [$inst getName] [list $arrival $name $term]
    continue
  }
  lappend registers [list $arrival $name]
  dict lappend branches [branch_of $inst] [list $arrival $name]
}

# Check that the walk reached every register and SRAM
set register_count 0
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  } elseif {[is_register $inst]} {
    incr register_count
  }
}
if {[llength $registers] == 0 || [llength $registers] != $register_count || [dict size $srams] != $macro_count} {
  error "tree report: the clock reaches [llength $registers] of $register_count registers and\
    [dict size $srams] of $macro_count SRAMs"
}

proc spread {items} {
  set sorted [lsort -real -index 0 $items]
  set values [lmap item $sorted {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end] [lindex $sorted 0 1] \
    [lindex $sorted end 1]]
}

# Reduce the arrivals to skew and insertion delay
puts $records [join [concat group all_registers [spread $registers]] \t]
dict for {branch items} $branches {
  if {[llength $items] == 0} {
    error "tree report: branch $branch has no register"
  }
  puts $records [join [concat branch $branch [spread $items]] \t]
}
set all_sinks $registers
dict for {macro items} $srams {
  lappend all_sinks {*}[lmap item $items {lrange $item 0 1}]
}
puts $records [join [concat group all_sinks [spread $all_sinks]] \t]

# Compare each SRAM clock pin with its own registers
# Its own registers start the paths into its data inputs and end the paths from its outputs.
dict for {macro items} $srams {
  set inputs {}
  set outputs {}
  foreach term [[$block findInst $macro] getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isInputSignal] && $term ni [lmap item $items {lindex $item 2}]} {
      lappend inputs [sta_pin $term]
    } elseif {[$term isOutputSignal]} {
      lappend outputs [sta_pin $term]
    }
  }
  set own {}
  set launching 0
  set capturing 0
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set inst [expr {[$pin is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$pin instance]]}]
      if {$inst ne "NULL" && [is_register $inst]} {
        dict set own [$inst getName] $inst
        incr launching
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set inst [expr {[$pin is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$pin instance]]}]
      if {$inst ne "NULL" && [is_register $inst]} {
        dict set own [$inst getName] $inst
        incr capturing
      }
    }
  }
  if {[dict size $own] == 0} {
    error "tree report: no register starts or ends a path at SRAM $macro"
  }
  set sum 0.0
  dict for {name inst} $own {
    set sum [expr {$sum + [arrival_of [$inst findITerm CLK]]}]
  }
  set mean [expr {$sum / [dict size $own]}]
  foreach item $items {
    lassign $item arrival name
    puts $records [join [list sram $macro $name $arrival $mean [dict size $own] $launching $capturing] \t]
  }
}

# Read the transitions at the clock-net input pins
set worst {}
set worst_register {}
foreach term $clock_inputs {
  set pin [sta_pin $term]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    error "tree report: no transition at [get_full_name $pin]"
  }
  set item [list $slew [get_full_name $pin] [[$term getNet] getName]]
  lappend worst $item
  if {[is_register [$term getInst]]} {
    lappend worst_register $item
  }
}
foreach {kind items} [list clock_input $worst register_clock $worst_register] {
  foreach item [lrange [lsort -real -decreasing -index 0 $items] 0 9] {
    puts $records [join [concat transition $kind [llength $items] $item] \t]
  }
}

# Stop here at SS and FF
# Placement, hold buffers and the scan links do not depend on the corner, so the TT session alone reports them.
if {$corner ne "TT"} {
  puts $records end
  close $records
  file rename -force $output.partial $output
  report_message "written to $output"
  exit
}

# Find the clock buffers above the sinks
# A leaf buffer drives register or SRAM clock pins, and the level above drives leaf buffers. The distance is
# Manhattan, from the buffer's centre to the mean of its loads' pin centres, every input on its net counted.
proc is_sink {term} {
  set inst [$term getInst]
  return [expr {[$term isInputSignal] && ([[$inst getMaster] isBlock] || [is_register $inst])}]
}
set leaf_buffers {}
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [single_output [$driver getInst]] ne "NULL"} {
    foreach term [$net getITerms] {
      if {[is_sink $term]} {
        dict set leaf_buffers [[$driver getInst] getName] 1
        break
      }
    }
  }
}
set distances {}
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [single_output [$driver getInst]] eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set kind [expr {[dict exists $leaf_buffers [$buffer getName]] ? "leaf" : ""}]
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lappend loads $term
    if {$kind eq "" && [dict exists $leaf_buffers [[$term getInst] getName]]} {
      set kind upper
    }
  }
  if {$kind eq ""} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach term $loads {
    set box [$term getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$buffer getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x_sum / [llength $loads])
    + abs(([$box yMin] + [$box yMax]) / 2.0 - $y_sum / [llength $loads])) / $micron}]
  lappend distances [list $distance [$buffer getName] $kind [llength $loads] $name]
}
if {[llength $distances] == 0} {
  error "tree report: no clock buffer drives clock pins or leaf buffers"
}
foreach item [lrange [lsort -real -decreasing -index 0 $distances] 0 9] {
  puts $records [join [concat distance [llength $distances] $item] \t]
}

# Measure the span of each clock net above the leaves
# The span is the longer side of the box round the net's driver and load pins. Nets that drive sinks (leaf nets)
# are left out, and so are the nets of the clk port and of the slice and SRAM side branches' own sinks.
set spans {}
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf 0
  set boxes [list [$driver getBBox]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[is_sink $term]} {
      set leaf 1
      break
    }
    lappend boxes [$term getBBox]
  }
  if {$leaf || [llength $boxes] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  lappend spans [list $span $name]
}
if {[llength $spans] == 0} {
  error "tree report: no clock net above the leaves"
}
foreach item [lrange [lsort -real -decreasing -index 0 $spans] 0 9] {
  puts $records [join [concat span [llength $spans] $item] \t]
}

# Follow each hold buffer to the pins that end its paths
# Hold repair names its cells holdN. Each is followed through combinational cells, eight levels at most.
set hold_count 0
set hold_ends {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_count
  set kinds {}
  set pending [list [list [[single_output $inst] getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      lappend kinds output_port
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set sink [$term getInst]
      if {[[$sink getMaster] isBlock]} {
        lappend kinds sram_input
      } elseif {[is_register $sink] && [[$term getMTerm] getName] eq "SI"} {
        lappend kinds scan_link
      } elseif {[is_register $sink] || [is_clock_gate $sink]} {
        lappend kinds register_data
      } elseif {$depth >= 8} {
        lappend kinds beyond_8_levels
      } else {
        foreach next [$sink getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [list [$next getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if {[llength $kinds] == 0} {
    error "tree report: hold buffer [$inst getName] reaches no endpoint"
  }
  dict incr hold_ends [join [lsort -unique $kinds] +]
}
puts $records [join [list count hold_buffers $hold_count] \t]
dict for {kind count} $hold_ends {
  puts $records [join [list hold_ends $kind $count] \t]
}

# Read the chain report
set chains {}
set file [open $chain_report]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "chain length first last"} {
  error "tree report: $chain_report does not start with the header 'chain length first last'"
}
# The names keep the database's backslashes before brackets, so the line is split on spaces, not read as a list.
foreach line [lrange $lines 1 end] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]} {
    error "tree report: cannot parse '$line' in $chain_report"
  }
  lappend chains $fields
}
if {[llength $chains] == 0} {
  error "tree report: $chain_report lists no chain"
}

# Follow a flop's scan output to the next SI
# The walk passes buffers, inverters and delay cells only, and returns the next flop with the cells between.
proc next_in_chain {flop} {
  set output [$flop findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$flop findITerm Q]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "tree report: scan flop [$flop getName] has no output net"
  }
  set found {}
  set pending [list [list [$output getNet] {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net cells
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_register $inst] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list $inst $cells]
      } elseif {[llength $cells] < 16} {
        set next [single_output $inst]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} {
          lappend pending [list [$next getNet] [concat $cells [list [$inst getName]]]]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "tree report: [$flop getName] drives [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [single_output [$driver getInst]] eq "NULL"} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set parent [parent_net $net]
    if {$parent eq "" || $parent eq "NULL"} {
      return $net
    }
    set net $parent
  }
  error "tree report: no root above [$net getName]"
}

# Walk the chains and classify their links
# The leaf of a flop is the net at its CLK pin. Sibling leaves have drivers on one parent net, and one branch
# is one root, a clock gate's output or the clk port's net.
set link_classes {same_leaf 0 sibling_leaves 0 same_branch 0 other_branch 0}
set classes {}
foreach class [dict keys $link_classes] {
  dict set classes $class {links 0 with_hold 0 hold 0 other_cells 0}
}
set link_hold {}
foreach chain $chains {
  lassign $chain number length first_name last_name
  set flop [$block findInst $first_name]
  if {$flop eq "NULL"} {
    error "tree report: chain $number starts at $first_name, which is not in $stage.odb"
  }
  set count 1
  while 1 {
    set next [next_in_chain $flop]
    if {$next eq ""} {
      break
    }
    lassign $next following cells
    incr count
    if {$count > $length} {
      error "tree report: chain $number runs past its length of $length at [$following getName]"
    }
    set link_buffers [lsearch -all -inline -regexp $cells {^hold[0-9]+$}]
    set leaf [[$flop findITerm CLK] getNet]
    set following_leaf [[$following findITerm CLK] getNet]
    if {$leaf eq $following_leaf} {
      set class same_leaf
    } elseif {[parent_net $leaf] ne "" && [parent_net $leaf] eq [parent_net $following_leaf]} {
      set class sibling_leaves
    } elseif {[root_net $leaf] eq [root_net $following_leaf]} {
      set class same_branch
    } else {
      set class other_branch
    }
    dict with classes $class {
      incr links
      incr with_hold [expr {[llength $link_buffers] > 0}]
      incr hold [llength $link_buffers]
      incr other_cells [expr {[llength $cells] - [llength $link_buffers]}]
    }
    foreach cell $link_buffers {
      dict set link_hold $cell 1
    }
    set flop $following
  }
  if {$count != $length || [$flop getName] ne $last_name} {
    error "tree report: chain $number ends at [$flop getName] after $count flops, not at $last_name after $length"
  }
  puts $records [join [list chain $number $length $first_name $last_name] \t]
}
dict for {class figures} $classes {
  puts $records [join [concat link_class $class [dict values $figures]] \t]
}
puts $records [join [list count link_hold_buffers [dict size $link_hold]] \t]
report_message "[llength $chains] chains walked, [dict size $link_hold] hold buffers on their links"

puts $records end
close $records
file rename -force $output.partial $output
report_message "written to $output"

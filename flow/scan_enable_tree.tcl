# Scan enable tree
# The scan enable reaches every scan flop and the clock gates' test enables. Placement buffers it as one net,
# and the tree stage then moves the clock gates, so their test enables were left on long wires over the slew
# limit. The tree is therefore rebuilt here, once the gates stand at their registers: the input buffer at the
# south pin feeds one root for each region, and below each root the loads are split by location into groups
# of at most eight branches down to leaves of at most 48 loads.
set scan_leaf_size 48
set scan_branches 8
set scan_leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set scan_root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Find the input buffer and the old tree
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_input_pins [$scan_port_net getITerms]
if {[llength $scan_input_pins] != 1} {
  error "scan enable: the scan_en port drives [llength $scan_input_pins] pins, not one input buffer"
}
set scan_input_buffer [[lindex $scan_input_pins 0] getInst]
set scan_trunk [[$scan_input_buffer findITerm Y] getNet]
set scan_old_buffers {}
set scan_loads {}
set scan_nets [list $scan_trunk]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach pin [[lindex $scan_nets $index] getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      error "scan enable: inverter [$inst getName] in the old tree"
    }
    if {[string match BUF* $master_name]} {
      lappend scan_old_buffers $inst
      lappend scan_nets [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $pin
    }
  }
}

# Remove the old tree
foreach pin $scan_loads {
  $pin disconnect
}
foreach inst $scan_old_buffers {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
stage_message "scan enable: [llength $scan_old_buffers] buffers removed, [llength $scan_loads] loads"

# Sort the loads by region
proc scan_region {name} {
  foreach {pattern region} {
    u_check_a* check_a u_check_b* check_b u_bank_* banks u_converter* converter u_packer* packer
  } {
    if {[string match $pattern $name]} {
      return $region
    }
  }
  return control
}
set scan_regions {}
foreach pin $scan_loads {
  set box [[$pin getInst] getBBox]
  dict lappend scan_regions [scan_region [[$pin getInst] getName]] \
    [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a group of loads in two along its longer side
proc scan_halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set key [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $key $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Add a buffer at the centre of its loads
proc scan_buffer {master name items} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach item $items {
    [lindex $item 0] connect $net
    incr x_sum [lindex $item 1]
    incr y_sum [lindex $item 2]
  }
  set x [expr {$x_sum / [llength $items]}]
  set y [expr {$y_sum / [llength $items]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Build the tree of one group
proc scan_subtree {region items master} {
  global scan_leaf_size scan_branches scan_leaf_master scan_branch_master scan_buffer_count
  incr scan_buffer_count
  set name scan_enable_${region}_$scan_buffer_count
  if {[llength $items] <= $scan_leaf_size} {
    return [scan_buffer $scan_leaf_master $name $items]
  }
  set groups [list $items]
  while {[llength $groups] < $scan_branches} {
    set largest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
        set largest $index
      }
    }
    if {[llength [lindex $groups $largest]] <= $scan_leaf_size} {
      break
    }
    set groups [lreplace $groups $largest $largest {*}[scan_halves [lindex $groups $largest]]]
  }
  set children [lmap group $groups {scan_subtree $region $group $scan_branch_master}]
  return [scan_buffer $master $name $children]
}

# Build one tree for each region
set scan_buffer_count 0
foreach region [lsort [dict keys $scan_regions]] {
  set before $scan_buffer_count
  set root [scan_subtree $region [dict get $scan_regions $region] $scan_root_master]
  [lindex $root 0] connect $scan_trunk
  stage_message [format "scan enable: region %s, %d loads, %d buffers, root at (%.1f, %.1f)" $region \
    [llength [dict get $scan_regions $region]] [expr {$scan_buffer_count - $before}] \
    [expr {[lindex $root 1] / 1000.0}] [expr {[lindex $root 2] / 1000.0}]]
}

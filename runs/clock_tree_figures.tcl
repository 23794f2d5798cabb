# Clock tree figures of a routed build at one corner
# Run: BUILD=<build>/flow CORNER=SS|TT|FF OUT=<file> openroad -exit runs/clock_tree_figures.tcl
# from the checkout whose constraints the build was made with. It reads 6_final.odb, the flow's extraction
# 6_final.spef and the functional constraints (derates included), with one corner's Liberty loaded, so no figure
# mixes corners. It changes nothing in the build. Arrivals are the late rising clock arrivals at the clock pins.
# Nothing here is part of the flow or of sign-off; the figures describe the tree for later work on it.
set build $::env(BUILD)
set corner $::env(CORNER)
set out [open $::env(OUT) w]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ldpc_decoder_func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts $out "corner $corner, $build/6_final.odb with 6_final.spef, functional constraints"

# Name the branch of a clock sink
# A sink behind a clock gate takes the gate's name; slice, output-slot and synchronizer registers take their
# group's name; an SRAM clock pin is 'sram'; any other register is on the free branch.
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
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      regsub {_clock_gate\.u_icg$} [[$driver getInst] getName] {} gate
      return [string trimleft $gate u_]_gated
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return free
}

# Collect the sinks
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set terms {}
  if {[$master isBlock]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        lappend terms $term
      }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set terms [list [$inst findITerm CLK]]
  }
  foreach term $terms {
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "clock tree figures: no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [branch_of $inst] [list $arrival [get_full_name $pin]]
    if {![$master isBlock]} {
      dict lappend arrivals all_registers [list $arrival [get_full_name $pin]]
    }
  }
}

# Skew and insertion delay by branch
puts $out "\nbranch, sinks, insertion delay min / mean / max (ps), skew max - min (ps), earliest and latest sink"
foreach branch [lsort [dict keys $arrivals]] {
  set items [lsort -real -index 0 [dict get $arrivals $branch]]
  set values [lmap item $items {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-16s %6d  %6.1f / %6.1f / %6.1f  %6.1f  %s  %s" $branch [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [lindex $items 0 1] [lindex $items end 1]]
}

# Worst clock transitions on any clock-net pin
# Every pin on a net of the clock network counts: buffer and gate inputs, register and SRAM clock pins.
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew [get_full_name $pin] [[[$term getInst] getMaster] getName] [$net getName]]
  }
}
puts $out "\nten worst clock transitions on clock-net input pins (ps), of [llength $slews] pins"
foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts $out [format "%6.1f  %s (%s) on %s" {*}$item]
}

# Clock buffers farthest from the centre of their sinks
# Two lists: leaf buffers, which drive register or SRAM clock pins, and the last level of the tree above them,
# buffers that drive leaf buffers. The distance is Manhattan, from the buffer's centre to the mean of the
# centres of its sinks' input pin shapes, every input pin on its output net counted.
set distances {leaf {} upper {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set kind ""
  foreach term [[$output getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lappend sinks $term
    set sink_master [[$term getInst] getMaster]
    if {[$sink_master isBlock] || ([$sink_master isSequential] && ![string match ICG* [$sink_master getName]])} {
      set kind leaf
    }
  }
  if {$kind eq ""} {
    # An upper buffer counts only where a sink is a leaf buffer
    foreach term $sinks {
      set sink_output [[$term getInst] findITerm Y]
      if {$sink_output eq "NULL" || [$sink_output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$sink_output getNet] getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([$load_master isBlock] || ([$load_master isSequential]
            && ![string match ICG* [$load_master getName]]))} {
          set kind upper
        }
      }
    }
  }
  if {$kind eq "" || [llength $sinks] == 0} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x_sum / [llength $sinks])
    + abs(([$box yMin] + [$box yMax]) / 2.0 - $y_sum / [llength $sinks])) / $micron}]
  dict lappend distances $kind [list $distance [$inst getName] [llength $sinks] [[$output getNet] getName]]
}
foreach {kind label} {leaf "leaf buffers (driving register or SRAM clock pins)"
    upper "buffers of the level above the leaves (driving leaf buffers)"} {
  puts $out "\nten $label farthest from the centre of their sinks (um), of [llength [dict get $distances $kind]]"
  foreach item [lrange [lsort -real -decreasing -index 0 [dict get $distances $kind]] 0 9] {
    puts $out [format "%6.1f  %s, %d sinks, net %s" {*}$item]
  }
}

# Hold buffers and their endpoints
# Hold buffers are the cells that hold repair names holdN. Each is followed forward through combinational cells,
# eight levels at most, to the pins that end its paths: SRAM inputs, scan links (a flop's SI), port registers
# (a slice, output-slot or synchronizer flop), other register pins and output ports.
set hold_count 0
set hold_area 0.0
set ends {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_count
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set kinds {}
  set pending [list [list [[$inst findITerm Y] getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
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
      set sink_master [$sink getMaster]
      if {[$sink_master isBlock]} {
        lappend kinds sram_input
      } elseif {[$sink_master isSequential] && [[$term getMTerm] getName] eq "SI"} {
        lappend kinds scan_link
      } elseif {[$sink_master isSequential] && [branch_of $sink] in {input_slice output_slice synchronizer}} {
        lappend kinds port_register
      } elseif {[$sink_master isSequential]} {
        lappend kinds register_data
      } elseif {$depth >= 8} {
        lappend kinds "logic beyond 8 levels"
      } else {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  dict incr ends [join [lsort -unique $kinds] +]
}
puts $out [format "\nhold buffers: %d cells, %.1f um2; buffers by the endpoints that their paths end on:" \
  $hold_count $hold_area]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  puts $out [format "%6d  %s" $count $kind]
}

close $out

# Clock paths of named sinks
# TRACE lists clock pins (instance/pin); each is followed back to the clk port through the tree, one line a
# stage: the driving cell, its place, the late arrival and the worse transition at its input.
if {[info exists ::env(TRACE)]} {
  set out [open $::env(OUT) a]
  foreach name $::env(TRACE) {
    puts $out "\nclock path of $name, sink first"
    lassign [split $name /] inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      puts $out "  no such instance"
      continue
    }
    set term [$inst findITerm $term_name]
    while {$term ne "NULL"} {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      lassign [[$term getInst] getLocation] x y
      puts $out [format "  %-48s %-22s (%6.1f, %6.1f) arrival %6.1f slew %6.1f" [get_full_name $pin] \
        [[[$term getInst] getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
        [get_property $pin arrival_max_rise] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      set term [$driver_inst findITerm A]
      if {$term eq "NULL"} {
        set term [$driver_inst findITerm CLK]
      }
    }
  }
  close $out
}

# Session setup at two corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build $::env(BUILD)
set flow_dir $::env(FLOW_DIR)
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256}
set_thread_count $::env(THREADS)

# Silence timing groups on outputs
# The kit's Liberty files carry timing groups on output pins, which OpenSTA reports once per cell and ignores.
suppress_message STA 1212

# Slow corner for setup, fast corner for hold
# A report session may name one of them in CORNERS, so that no figure mixes the two.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
set processes {slow SS fast FF}
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach flavour {R L SL} {
    set vt [expr {$flavour eq "SL" ? "SLVT" : "${flavour}VT"}]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}

# Macro views
# The macros have only a typical view, read at each corner and derated by 10% in the constraints.
foreach corner $corners {
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Report progress
proc stage_message {text} {
  puts "flow: $text"
}

# Report the worst slacks at both corners
proc corner_slacks {stage label} {
  foreach corner {slow fast} {
    stage_message [format "%s: %s, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Read the constraints on the stage's parasitics
# The port budgets count from the register nearest the clock's mean arrival, which at_mean_arrival picks when
# the constraints are read. Read before a stage's wires exist, it picked a register 16 to 27 ps off the mean
# of the routed design, so each stage reads them again once its parasitics stand and reports the pick.
proc read_constraints {stage} {
  uplevel #0 [list source $::env(FLOW_DIR)/timing_setup.tcl]
  set reference [at_mean_arrival clk]
  if {[llength $reference] < 4} {
    stage_message "$stage: constraints read with an ideal clock"
    return
  }
  set pin [lindex $reference 3]
  lassign [::clock_arrival::measure clk] name pins means
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner [dict keys $means] {
    stage_message [format "%s: constraints read, port reference %s at %.1f ps, register mean %.1f ps (%s)" \
      $stage [sta::get_full_name $pin] [sta::time_sta_ui [dict get $arrival $name $corner]] \
      [sta::time_sta_ui [dict get $means $corner]] $corner]
  }
}

# Move new cells off the macros
# Repair buffers a long wire along its route, which can cross a macro, and the legalizer searches only about 27 um
# around a cell. In the first runs with the stream slices, one or two wire buffers of the global-route repair were
# left unplaced (DPL-0036). Each standard cell that stands over a macro or its halo moves to the nearest side of
# it, inside the core.
proc move_off_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo 2000
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} {
        continue
      }
      set sides [list \
        [list [expr {$x - $x_low + [$master getWidth]}] [expr {$x_low - [$master getWidth]}] $y] \
        [list [expr {$x_high - $x}] $x_high $y] \
        [list [expr {$y - $y_low + [$master getHeight]}] $x [expr {$y_low - [$master getHeight]}]] \
        [list [expr {$y_high - $y}] $x $y_high]]
      foreach side [lsort -integer -index 0 $sides] {
        lassign $side distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x + [$master getWidth] <= [$core xMax]
            && $new_y >= [$core yMin] && $new_y + [$master getHeight] <= [$core yMax]} {
          $inst setLocation $new_x $new_y
          lappend moved [format "%s (%.1f, %.1f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
          break
        }
      }
      break
    }
  }
  stage_message "$stage: [llength $moved] cells moved off the macros"
  foreach item [lrange $moved 0 9] {
    stage_message "$stage: moved off a macro: $item"
  }
}

# Clock slew at TT

# Add a typical scene
# The session's scenes are slow and fast, and the estimator stops on a scene added after its tables were
# sized, so the typical scene takes its wires from a SPEF: the extraction, or a stage's estimate written out.
proc add_typical_scene {spef} {
  global lib_dir macro_masters
  set macro_libs {}
  foreach macro $macro_masters {
    lappend macro_libs $lib_dir/$macro.lib
  }
  define_scene typical -liberty $macro_libs
  foreach flavour {R L SL} {
    set vt [expr {$flavour eq "SL" ? "SLVT" : "${flavour}VT"}]
    read_liberty -corner typical $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  read_spef -corner typical $spef
}

# List the clock pins by slew at TT
# Each item is the worse of the rising and falling slew in ps, the pin and its kind (register, gate or macro),
# worst first. The inputs of the tree's own buffers and dummy loads are left out.
proc typical_clock_slews {} {
  set scenes [list [sta::find_scene typical]]
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      continue
    }
    set kind register
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    }
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
      }
    }
    lappend slews [list $worst $pin $kind]
  }
  if {[llength $slews] == 0} {
    error "clock slew: no clock pin found"
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# Keep the items of some kinds over a slew
proc clock_slews_over {slews limit_ps kinds} {
  set over {}
  foreach item $slews {
    if {[lindex $item 0] <= $limit_ps} {
      break
    }
    if {[lindex $item 2] in $kinds} {
      lappend over $item
    }
  }
  return $over
}

# Report the worst pin of each kind
proc report_clock_slews {stage slews} {
  foreach kind {register gate macro} {
    foreach item $slews {
      if {[lindex $item 2] eq $kind} {
        stage_message [format "%s: worst %s clock slew at TT %.1f ps at %s" $stage $kind [lindex $item 0] \
          [get_full_name [lindex $item 1]]]
        break
      }
    }
  }
}

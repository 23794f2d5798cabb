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

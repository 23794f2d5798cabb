# Leakage report by threshold voltage
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# List the typical libraries
set lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  lappend lib_files $lib_dir/$macro.lib
}

# Read the libraries
# The kit's Liberty files carry timing groups on output pins, which OpenSTA reports once per cell and ignores.
suppress_message STA 1212
foreach file $lib_files {
  read_liberty $file
}

# Read each cell's leakage
# The figure is the Liberty's leakage_power group without a condition, which is the cell's state average.
# OpenSTA's power report ignores that group and weighs the conditional ones as if inputs and output were
# independent, which halves an inverter's leakage in this kit. A macro has only cell_leakage_power.
proc read_leakage {file} {
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set scales {"" 1.0 m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15}
  if {![regexp {leakage_power_unit\s*:\s*"?1\s*([munpf]?)W"?} $text -> prefix]} {
    error "leakage report: no leakage_power_unit in $file"
  }
  set scale [dict get $scales $prefix]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[^)"]+"?\s*\)} $text]
  lappend starts [list [string length $text] 0]
  set leakage {}
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set first [lindex $starts $index 0]
    set last [lindex $starts [expr {$index + 1}] 0]
    set cell_text [string range $text $first $last]
    regexp {cell\s*\(\s*"?([^)"]+)"?\s*\)} $cell_text -> name
    if {[regexp {leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-+0-9.eE]+)\s*;\s*related_pg_pin\s*:\s*VDD\s*;\s*\}} $cell_text -> value]} {
      dict set leakage $name [expr {$value * $scale}]
    } elseif {[regexp {cell_leakage_power\s*:\s*([-+0-9.eE]+)} $cell_text -> value]} {
      dict set leakage $name [expr {$value * $scale}]
    }
  }
  return $leakage
}
set cell_leakage {}
foreach file $lib_files {
  set cell_leakage [dict merge $cell_leakage [read_leakage $file]]
}

# Sum the cells by class
set classes {LVT RVT SLVT macros}
foreach class $classes {
  dict set counts $class 0
  dict set watts $class 0.0
}
# Lines of their own, within the classes: the spare cells, and the clock tree's buffers and gates (cells that
# drive a clock net), which leakage recovery leaves alone
foreach line {spares clock_tree} {
  dict set line_counts $line 0
  dict set line_watts $line 0.0
}
set unlinked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[sta::find_liberty_cell $name] eq "NULL" || ![dict exists $cell_leakage $name]} {
    dict set unlinked $name 1
    continue
  }
  if {[$master isBlock]} {
    set class macros
  } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "leakage report: [$inst getName] ($name) has no threshold-voltage flavour"
  } else {
    set class [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  dict incr counts $class
  dict set watts $class [expr {[dict get $watts $class] + [dict get $cell_leakage $name]}]
  set line ""
  if {[string match spare_* [$inst getName]]} {
    set line spares
  } elseif {![$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set line clock_tree
        break
      }
    }
  }
  if {$line ne ""} {
    dict incr line_counts $line
    dict set line_watts $line [expr {[dict get $line_watts $line] + [dict get $cell_leakage $name]}]
  }
}
if {[dict size $unlinked] > 0} {
  error "leakage report: no typical Liberty cell or leakage for [join [dict keys $unlinked] {, }]"
}

# Write the table
set cell_count [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set total 0.0
set entries {}
foreach class $classes {
  set count [dict get $counts $class]
  set microwatts [expr {[dict get $watts $class] * 1e6}]
  set total [expr {$total + $microwatts}]
  if {$class eq "macros"} {
    lappend entries [format {"%s": {"cells": %d, "leakage_uw": %.3f}} $class $count $microwatts]
    puts [format "flow: leakage report: %-6s %6d cells          %9.3f uW" $class $count $microwatts]
  } else {
    set fraction [expr {double($count) / $cell_count}]
    lappend entries [format {"%s": {"cells": %d, "fraction": %.4f, "leakage_uw": %.3f}} $class $count $fraction $microwatts]
    puts [format "flow: leakage report: %-6s %6d cells %5.1f %%  %9.3f uW" $class $count [expr {100 * $fraction}] $microwatts]
  }
}
puts [format "flow: leakage report: total  %6d cells          %9.3f uW" [expr {$cell_count + [dict get $counts macros]}] $total]
set line_entries {}
foreach line {spares clock_tree} {
  set microwatts [expr {[dict get $line_watts $line] * 1e6}]
  lappend line_entries [format {"%s": {"cells": %d, "leakage_uw": %.3f}} $line [dict get $line_counts $line] $microwatts]
  puts [format "flow: leakage report: of which %-10s %6d cells %9.3f uW" $line [dict get $line_counts $line] $microwatts]
}
set report [open $::env(LEAKAGE_REPORT) w]
puts $report "\{"
puts $report "  \"design\": \"$::env(DESIGN_DB)\","
puts $report "  \"corner\": \"TT 0.7 V 25 C\","
puts $report "  \"classes\": \{\n    [join $entries ",\n    "]\n  \},"
puts $report "  \"within_classes\": \{[join $line_entries {, }]\},"
puts $report [format "  \"total_leakage_uw\": %.3f" $total]
puts $report "\}"
close $report
puts "flow: leakage report written to $::env(LEAKAGE_REPORT)"

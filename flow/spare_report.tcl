# Spare cell dump for the spare report
# Writes the rows, the macros, every spare cell with its pins' nets and drivers, and the centre of every other placed
# standard cell (taps and fillers left out) for scripts/check_spares.py, which makes the checks.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Describe a pin: its net, the net's drivers, its number of loads and an output's loads by name
proc pin_entry {iterm} {
  set net [$iterm getNet]
  set name [quoted [[$iterm getMTerm] getName]]
  if {$net eq "NULL"} {
    return "$name: null"
  }
  set drivers {}
  set loads 0
  set sinks {}
  set routed [expr {[$net getWire] ne "NULL" ? "true" : "false"}]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [quoted "[[$other getInst] getName] [[[$other getInst] getMaster] getName]"]
    } else {
      incr loads
      lappend sinks [quoted "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [quoted "port [$bterm getName]"]
    } else {
      lappend sinks [quoted "port [$bterm getName]"]
    }
  }

  # Name the loads of output pins alone
  # An input's net is a clock, scan enable or tie net, whose load lists would fill the dump for nothing.
  set sink_list ""
  if {[$iterm isOutputSignal]} {
    set sink_list [join $sinks {, }]
  }
  return [format {%s: {"net": %s, "type": %s, "drivers": [%s], "loads": %d, "sinks": [%s], "routed": %s}} $name \
    [quoted [$net getName]] [quoted [$net getSigType]] [join $drivers {, }] $loads $sink_list $routed]
}

set macros {}
set spares {}
set cells [open $::env(SPARE_CELLS) w]
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [format {{"name": %s, "master": %s, "box": [%s, %s, %s, %s]}} [quoted $name] [quoted [$master getName]] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[string match spare_* $name] || [string match scan_tie_spare_* $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend pins [pin_entry $iterm]
      }
    }
    # Supply pins with their nets, and whether a net of the cell's name exists, which Verilog cannot read
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        lappend supplies [format {%s: %s} [quoted [[$iterm getMTerm] getName]] \
          [expr {$net eq "NULL" ? "null" : [quoted [$net getName]]}]]
      }
    }
    set same_name [expr {[$block findNet $name] ne "NULL" ? "true" : "false"}]
    lassign [centre $inst] x y
    lappend spares [format {{"name": %s, "master": %s, "x": %s, "y": %s, "area_um2": %.4f, "dont_touch": %s, "status": %s, "net_of_same_name": %s, "supplies": {%s}, "pins": {%s}}} \
      [quoted $name] [quoted [$master getName]] $x $y \
      [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}] \
      [expr {[$inst isDoNotTouch] ? "true" : "false"}] [quoted [$inst getPlacementStatus]] $same_name \
      [join $supplies {, }] [join $pins {, }]]
    continue
  }
  puts $cells "$name\t[join [centre $inst] "\t"]"
  incr other
}
close $cells

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}
set core [$block getCoreArea]
set report [open $::env(SPARE_DUMP) w]
puts $report "\{"
puts $report "  \"design\": [quoted $::env(DESIGN_DB)],"
puts $report "  \"core\": \[[microns [$core xMin]], [microns [$core yMin]], [microns [$core xMax]], [microns [$core yMax]]\],"
puts $report "  \"rows\": \[[join $rows {, }]\],"
puts $report "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $report "  \"spares\": \[\n    [join $spares ",\n    "]\n  \]"
puts $report "\}"
close $report
puts "spare report: [llength $spares] spare cells and $other other cells written to $::env(SPARE_DUMP) and $::env(SPARE_CELLS)"

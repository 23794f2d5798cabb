# Parent of the block on its abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(PARENT)
link_design $::env(PARENT_TOP)

# Compare the pins of the abstract with those of the timing model
# The model lists each bus once more under its own name, which the abstract has no pin for.
set liberty_pins {}
foreach lib_pin [get_lib_pins */ldpc_decoder/*] {
  lappend liberty_pins [get_property $lib_pin name]
}
set buses {}
foreach name $liberty_pins {
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
    lappend buses $bus
  }
}
set liberty_pins [lsort [lmap name $liberty_pins {expr {$name in $buses ? [continue] : $name}}]]
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster ldpc_decoder] getMTerms] {
  lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]
if {$lef_pins ne $liberty_pins} {
  set lef_only [lmap name $lef_pins {expr {$name in $liberty_pins ? [continue] : $name}}]
  set liberty_only [lmap name $liberty_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  puts "views: FAIL, pins in the abstract alone: $lef_only, in the timing model alone: $liberty_only"
  exit 1
}
puts "views: abstract and timing model have the same [llength $lef_pins] pins"

# Count the instances and their connected pins
set block [ord::get_db_block]
set instances 0
set open {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "ldpc_decoder"} {
    error "views: instance [$instance getName] is a [[$instance getMaster] getName]"
  }
  incr instances
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$instance getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$instances != $::env(INSTANCES) || [llength $open]} {
  puts "views: FAIL, $instances instances linked on the abstract, unconnected pins: [lrange $open 0 9]"
  exit 1
}
puts "views: parent linked on the abstract, $instances instances with every signal pin connected"

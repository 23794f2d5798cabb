# Instance groups for the power report
# Each instance is a macro, a register (a sequential cell other than a clock gate), a cell of the clock network
# (a clock gate, or any other cell with a pin on a clock net: the tree's buffers, its dummy loads and the SRAM
# and slice feeds) or a combinational cell. Taps, fillers and decaps draw no power in the report and are
# grouped as combinational cells.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set output [open $::env(POWER_GROUPS).partial w]
puts $output "instance\tgroup"
set counts {macro 0 register 0 clock 0 combinational 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match ICG* $name]} {
    set group clock
  } elseif {[$master isSequential]} {
    set group register
  } else {
    set group combinational
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set group clock
        break
      }
    }
  }
  dict incr counts $group
  puts $output "[$inst getName]\t$group"
}
close $output
file rename -force $::env(POWER_GROUPS).partial $::env(POWER_GROUPS)
puts [format "power groups: %d clock-network cells, %d registers, %d combinational cells and others, %d macros" \
  {*}[lmap group {clock register combinational macro} {dict get $counts $group}]]

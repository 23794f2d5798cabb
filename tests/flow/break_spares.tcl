# Faulty copy of a database for the spare report
# Removes every spare cell east of the easternmost bank (the east region), and swaps one spare flop elsewhere
# to RVT, as leakage recovery would without its guard. The spare report must fail on both.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set east_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set x [[$inst getBBox] xMax]
    set east_edge [expr {$east_edge eq "" ? $x : max($east_edge, $x)}]
  }
}
if {$east_edge eq ""} {
  error "spare faults: no bank found"
}
set removed 0
set swapped ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getBBox] xMin] > $east_edge} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  } elseif {$swapped eq "" && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_R]
    set swapped [$inst getName]
  }
}
if {$removed == 0 || $swapped eq ""} {
  error "spare faults: $removed spares removed in the east, flop swapped: '$swapped'"
}
puts "spare faults: $removed spare cells removed east of x [expr {$east_edge / 1000.0}] um, $swapped swapped to SDFHx1_ASAP7_75t_R"
write_db $::env(FAULT_DB)

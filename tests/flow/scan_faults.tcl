# Scan faults for the chain check
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the flop that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan faults: [$net getName] has no driver"
}

# Find the first flop of a chain
proc head_flop {block chain} {
  foreach iterm [[$block findNet "scan_head_$chain"] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "scan faults: chain $chain has no head flop"
}

# Put back a plain flop at the head of chain 2
set flop [head_flop $block 2]
set name [$flop getName]
regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size flavour
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${size}_ASAP7_75t_${flavour}] "${name}__plain"]
foreach pin {CLK D QN} {
  [$plain findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
lassign [$flop getLocation] x y
$plain setLocation $x $y
$plain setPlacementStatus PLACED
odb::dbInst_destroy $flop
$plain rename $name
puts "scan faults: $name is a plain flop again"

# Tie SE low at the head of chain 5
set flop [head_flop $block 5]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set tie_net [odb::dbNet_create $block scan_fault_tie]
[$tie findITerm L] connect $tie_net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $tie_net
puts "scan faults: SE of [$flop getName] tied low"

# Move the tail of chain 0 to the end of chain 1
set out_0 [[$block findInst scan_out_gate_0] findITerm A]
set out_1 [[$block findInst scan_out_gate_1] findITerm A]
set tail_net [$out_0 getNet]
set tail [net_driver $tail_net]
set before_tail_net [[$tail findITerm SI] getNet]
set end_net [$out_1 getNet]
$out_0 disconnect
$out_0 connect $before_tail_net
[$tail findITerm SI] disconnect
[$tail findITerm SI] connect $end_net
$out_1 disconnect
$out_1 connect $tail_net
puts "scan faults: [$tail getName] moved from the end of chain 0 to the end of chain 1"

# Hold the gate at scan_in[3] open
set gate_enable [[$block findInst scan_in_gate_3] findITerm B]
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] scan_fault_open]
set tie_net [odb::dbNet_create $block scan_fault_open]
[$tie findITerm H] connect $tie_net
$gate_enable disconnect
$gate_enable connect $tie_net
puts "scan faults: scan_in_gate_3 held open"

# Drive scan_out[6] from its port gate straight
set buffer [$block findInst scan_out_buffer_6]
set gate_net [[$buffer findITerm A] getNet]
set out_net [[$buffer findITerm Y] getNet]
odb::dbInst_destroy $buffer
[[$block findInst scan_out_gate_6] findITerm Y] disconnect
[[$block findInst scan_out_gate_6] findITerm Y] connect $out_net
odb::dbNet_destroy $gate_net
puts "scan faults: buffer at scan_out\[6\] removed"

write_db $::env(FAULT_DB)
puts "scan faults: written to $::env(FAULT_DB)"

# Scan faults for the chain check
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Check for a buffer or hold buffer
# After the tree stage's hold repair, scan links can pass such buffers.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Find the flop that drives a net, through buffers
proc net_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan faults: [$net getName] has no driver"
    }
    if {![is_buffer [$driver getInst]]} {
      return [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find the first flop of a chain, through buffers
proc head_flop {block chain} {
  set net [$block findNet "scan_head_$chain"]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "scan faults: chain $chain has no head flop"
}

# Stitch the reset synchronizer's second stage before its first
set first [$block findInst u_reset_sync.stage_first_reg]
set second [$block findInst u_reset_sync.stage_second_reg]
set tail_pin ""
for {set chain 0} {$chain < 8} {incr chain} {
  set pin [[$block findInst "scan_out_gate_$chain"] findITerm A]
  if {[net_driver [$pin getNet]] eq $second} {
    set tail_pin $pin
  }
}
if {$tail_pin eq ""} {
  error "scan faults: the synchronizer's second stage ends no chain"
}
set into_first [[$first findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$second findITerm SI] connect $into_first
[$first findITerm SI] connect [[$second findITerm QN] getNet]
$tail_pin disconnect
$tail_pin connect [[$first findITerm QN] getNet]
puts "scan faults: synchronizer stages swapped, the second stage before the first"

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

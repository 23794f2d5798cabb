# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set swapped 0

# Replace each plain flop by its scan twin
# swapMaster needs identical pins, so the twin is created beside the flop, takes over its nets and then its name.
# SE goes to scan_en and SI to a tie cell of its own until the chains are stitched.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  set tie [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
  set tie_net [odb::dbNet_create $block "scan_tie_$swapped"]
  [$tie findITerm L] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
stage_message "scan swap: $swapped flops replaced by scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

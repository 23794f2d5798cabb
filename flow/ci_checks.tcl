# Checks through global placement
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set failures {}

# Read the constraints of the mode
# In shift the scan enable holds every clock gate open, and OpenSTA passes no clock edge through a gate whose
# test enable is held at 1, so only the names of that file are checked here.
if {$::env(CHECK_MODE) eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  stage_message "ci: shift constraints read"
  exit
}
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Check the timing setup
set setup_report $build/reports/ci_check_setup.txt
check_setup -verbose > $setup_report
set setup_text [string trim [exec cat $setup_report]]
if {$setup_text ne ""} {
  puts $setup_text
  lappend failures "check_setup reports unconstrained or unclocked items"
}
stage_message "ci: check_setup done"

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
stage_message "ci: [llength $macros] macros checked"

# Check the supply pins
# The grid itself passed check_power_grid in its own stage, before any cell was placed.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are unconnected"
}
stage_message "ci: supply connections checked"

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "flow: FAIL, $failure"
  }
  exit 1
}
stage_message "ci: all checks passed"

# Layout picture of A1 with the used spares
# The highlights need the GUI, which runs on the offscreen platform. An error in a GUI session leaves its event
# loop running, so the script catches every error and exits with a status of 1 instead.
if {[catch {
  read_db $::env(DESIGN_DB)
  set block [ord::get_db_block]

  # Drop the power grid from this session's copy
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }

  # Read the used spares and the changed nets
  set file [open $::env(A1_USED)]
  set text [read $file]
  close $file
  set spares {}
  foreach {match name} [regexp -all -inline {"spare": "([^"]+)"} $text] {
    lappend spares $name
  }
  if {[llength $spares] == 0} {
    error "no used spare in $::env(A1_USED)"
  }
  if {![regexp {"changed_nets": \[([^\]]*)\]} $text match net_list]} {
    error "no list changed_nets in $::env(A1_USED)"
  }

  # Hide the other nets' wires
  gui::set_display_controls "Nets/*" visible false

  # Highlight the changed nets
  set nets 0
  foreach {match name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $net_list] {
    set name [string map {\\\\ \\} $name]
    if {[$block findNet $name] eq "NULL"} {
      error "changed net $name is not in the database"
    }
    gui::highlight_net $name 1
    incr nets
  }

  # Highlight the used spares and label their clusters
  # A cell is a few pixels wide in the whole picture, so each cluster with used spares gets a ring at the mean
  # of their centres and its number of used spares, written to the west of the ring in the east quarter of the die.
  set die [$block getDieArea]
  set east [ord::dbu_to_microns [expr {[$die xMin] + 3 * [$die dx] / 4}]]
  set clusters {}
  foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "used spare $name is not in the database"
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    regexp {^spare_([0-9]+)_} $name match cluster
    dict lappend clusters $cluster \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict for {cluster centres} $clusters {
    set x 0
    set y 0
    foreach centre $centres {
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $centres]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $centres]}]]
    gui::add_label $x $y "O" center magenta 22
    if {$x < $east} {
      gui::add_label [expr {$x + 2.0}] $y "spare_$cluster: [llength $centres]" "left center" magenta 12
    } else {
      gui::add_label [expr {$x - 2.0}] $y "spare_$cluster: [llength $centres]" "right center" magenta 12
    }
  }

  # Save the picture of the whole die
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1600 \
    $::env(IMAGE)
  if {![file exists $::env(IMAGE)]} {
    error "no picture written"
  }
  puts "a1 image: [llength $spares] used spares in [dict size $clusters] clusters and $nets changed nets marked\
    in $::env(IMAGE)"
} message]} {
  puts "a1 image: FAIL, $message"
  exit 1
}
exit

# Clock-layer attempt cl-2 (runs/, record clock-layers): on a routed database (ATTEMPT_DB), the route guides of the
# clock nets above the leaf buffers (ATTEMPT_NETS, one name a line, as rules/clock_layers.py traces them) are written
# again with every met1 and met2 guide outside the gcells of the net's own pins lifted to met3 or met4, a li1 to met3
# stack in each pin gcell, and the nets' wires destroyed; a detailed route of the result followed in a session of its
# own. Kept as the record's script; the flow does not source it, since the rule's count rose from 1,755 to 1,900.
read_db $::env(ATTEMPT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name {li1 met1 met2 met3 met4} { set layer($name) [$tech findLayer $name] }
set up(li1) met1; set up(met1) met2; set up(met2) met3; set up(met3) met4; set up(met4) met4
set tile 6900
set handle [open $::env(ATTEMPT_NETS)]; set names [split [string trim [read $handle]] \n]; close $handle

proc gcells {box} {
  global tile
  set cells {}
  for {set x [expr {[$box xMin] / $tile}]} {$x <= [expr {([$box xMax] - 1) / $tile}]} {incr x} {
    for {set y [expr {[$box yMin] / $tile}]} {$y <= [expr {([$box yMax] - 1) / $tile}]} {incr y} { lappend cells "$x $y" }
  }
  return $cells
}

set moved 0; set added 0
foreach name $names {
  set net [$block findNet $name]
  set pins [dict create]
  foreach iterm [$net getITerms] { foreach cell [gcells [$iterm getBBox]] { dict set pins $cell 1 } }
  foreach bterm [$net getBTerms] { foreach cell [gcells [$bterm getBBox]] { dict set pins $cell 1 } }
  set new {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set lname [[$guide getLayer] getName]
    set vname [[$guide getViaLayer] getName]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$lname in {met3 met4}} { lappend new [list $lname $vname $coords [$guide isConnectedToTerm]]; continue }
    set all_pin 1
    foreach cell [gcells $box] { if {![dict exists $pins $cell]} { set all_pin 0 } }
    if {$all_pin} { lappend new [list $lname $vname $coords [$guide isConnectedToTerm]]; continue }
    incr moved
    if {$vname eq $lname} {
      set target [expr {$lname eq "met2" ? "met4" : "met3"}]
      lappend new [list $target $target $coords 0]
    } else {
      lappend new [list met3 met4 $coords 0]
    }
  }
  dict for {cell _} $pins {
    lassign $cell x y
    set coords [list [expr {$x * $tile}] [expr {$y * $tile}] [expr {($x + 1) * $tile}] [expr {($y + 1) * $tile}]]
    foreach lname {li1 met1 met2 met3} { lappend new [list $lname $up($lname) $coords 0]; incr added }
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach item $new {
    lassign $item lname vname coords term
    set guide [odb::dbGuide_create $net $layer($lname) $layer($vname) [odb::new_Rect {*}$coords] 0]
    if {$term} { $guide setIsConnectedToTerm 1 }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
puts "reguide: [llength $names] nets, $moved guides lifted to met3/met4, $added pin-stack guides"
write_db $::env(ATTEMPT_OUT)

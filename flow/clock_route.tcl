# clock nets above the leaf buffers routed again on met3 and met4, on the routed block (ECO stage)
#
# The detailed router has no layer range for a single net, and with the whole block's range it reaches a clock
# buffer's li1 pins through met1 and met2 runs outside the cell (1,755 such shapes on release-9). So the route goes
# in two passes. The first has the block's range set to met3 and met4 while only the trunk nets and the nets on met3
# over their cells have no wire: the router then climbs from each pin to met3 on a via stack over the access point,
# and the other nets' met3 is out of the way. It runs in a session of its own, and the trunk wires come back through
# DEF. The second pass routes the displaced nets on every layer and clears the first pass's violations. Three passes
# of the first kind end with some 50 violations; a fourth ran over 20 minutes in one window on release-9's block, so
# the first pass stops there and the second clears them.

set ::clock_route_dir [file dirname [info script]]

proc ::clock_trunk_lists {database options} {
    set lists [file rootname $database]_clock_nets.txt
    exec $::env(OPENROAD_EXE) -python -exit -no_splash [file join $::clock_route_dir clock_trunk.py] $database \
        {*}$options > $lists 2>@1
    set result [dict create trunk {} offending {} route {} blocker {}]
    set handle [open $lists]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(trunk|offending|route|blocker) (\S+)$} $line -> kind name]} {
            dict lappend result $kind $name
        }
    }
    close $handle
    if {[llength [dict get $result trunk]] == 0} {
        error "clock_route: no trunk nets found in $database"
    }
    return $result
}

proc ::clock_gcells {box tile} {
    set cells {}
    for {set x [expr {[$box xMin] / $tile}]} {$x <= ([$box xMax] - 1) / $tile} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y <= ([$box yMax] - 1) / $tile} {incr y} {
            lappend cells [list $x $y]
        }
    }
    return $cells
}

# met1 and met2 guides outside the gcells of the net's own pins go up to met3 and met4, and each pin gcell gets
# guides from li1 to met3 for the via stack
proc ::clock_lift_guides {net tile} {
    set tech [[ord::get_db] getTech]
    set pin_cells [dict create]
    foreach iterm [$net getITerms] {
        foreach cell [::clock_gcells [$iterm getBBox] $tile] { dict set pin_cells $cell 1 }
    }
    foreach bterm [$net getBTerms] {
        foreach cell [::clock_gcells [$bterm getBBox] $tile] { dict set pin_cells $cell 1 }
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set via_layer [[$guide getViaLayer] getName]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set at_pins 1
        foreach cell [::clock_gcells $box $tile] {
            if {![dict exists $pin_cells $cell]} { set at_pins 0 }
        }
        if {$layer in {met3 met4} || $at_pins} {
            lappend guides [list $layer $via_layer $coords [$guide isConnectedToTerm]]
        } elseif {$via_layer eq $layer} {
            set lifted [expr {$layer eq "met2" ? "met4" : "met3"}]
            lappend guides [list $lifted $lifted $coords 0]
        } else {
            lappend guides [list met3 met4 $coords 0]
        }
    }
    dict for {cell -} $pin_cells {
        lassign $cell x y
        set coords [list [expr {$x * $tile}] [expr {$y * $tile}] [expr {($x + 1) * $tile}] [expr {($y + 1) * $tile}]]
        foreach {layer via_layer} {li1 met1 met1 met2 met2 met3 met3 met4} {
            lappend guides [list $layer $via_layer $coords 0]
        }
    }
    $net clearGuides
    foreach item $guides {
        lassign $item layer via_layer coords term
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
            [odb::new_Rect {*}$coords] 0]
        if {$term} { $guide setIsConnectedToTerm 1 }
    }
}

proc ::clock_destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}

# database: the block as it stands, written for the helper; options: none for every trunk net, --offending for the
# trunk nets with met1 or met2 outside their cells only
proc ::clock_route {database options label} {
    set block [ord::get_db_block]
    set lists [::clock_trunk_lists $database $options]
    set names [dict get $lists route]
    puts "clock_route FIGURE ${label}_trunk_nets [llength [dict get $lists trunk]]"
    puts "clock_route FIGURE ${label}_offending_nets [llength [dict get $lists offending]]"
    puts "clock_route FIGURE ${label}_routed_nets [llength $names]"
    if {[llength $names] == 0} {
        return
    }
    set tile [[$block getGCellGrid] getGridX]
    set tile [expr {[lindex $tile 1] - [lindex $tile 0]}]
    foreach name $names {
        set net [$block findNet $name]
        ::clock_lift_guides $net $tile
        ::clock_destroy_wire $net
    }

    # the nets on met3 over the trunk cells make way and sit out the first pass
    set stash [dict create]
    foreach name [dict get $lists blocker] {
        set net [$block findNet $name]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isConnectedToTerm]]
        }
        dict set stash $name $guides
        $net clearGuides
        ::clock_destroy_wire $net
    }
    puts "clock_route FIGURE ${label}_displaced_nets [dict size $stash]"

    # the met3-only pass runs in a session of its own: the detailed router takes its layer range from the first
    # route of a session and keeps it for every later one (in one session the route on every layer that followed
    # started from 70,219 violations, against 11,303 in a session of its own)
    set base [file rootname $database]_$label
    write_db ${base}_in.odb
    set handle [open ${base}_pass.tcl w]
    puts $handle "read_db ${base}_in.odb"
    puts $handle "set_routing_layers -signal met3-$::env(MAX_ROUTING_LAYER)"
    puts $handle "detailed_route -droute_end_iter $::env(CLOCK_ROUTE_END_ITERATION) -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/5_2_${label}_drc.rpt"
    puts $handle "write_def ${base}_pass.def"
    close $handle
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit ${base}_pass.tcl \
        > ${base}_pass.log 2>@1
    set wires [::clock_def_wires ${base}_pass.def $names]
    set shapes 0
    foreach name $names {
        if {![dict exists $wires $name]} {
            error "clock_route: the met3-only pass left $name without a wire"
        }
        incr shapes [::clock_encode_wire [$block findNet $name] [dict get $wires $name]]
    }
    puts "clock_route FIGURE ${label}_vias_and_patches $shapes"
    dict for {name guides} $stash {
        set net [$block findNet $name]
        foreach item $guides {
            lassign $item layer via_layer coords term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$coords] 0]
            if {$term} { $guide setIsConnectedToTerm 1 }
        }
    }
    global_connect
    ::eco_detailed_route $::env(REPORTS_DIR)/5_2_${label}_all_layers_drc.rpt
}


# the routed wires of the named nets in a DEF file, as the text after ROUTED, one entry a net
proc ::clock_def_wires {def_file names} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set wires [dict create]
    set handle [open $def_file]
    set in_nets 0
    set current ""
    set text ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {$current eq ""} {
            if {[regexp {^\s*- (\S+)} $line -> name] && [dict exists $wanted $name]} {
                set current $name
                set text $line
            }
        } else {
            append text " " $line
        }
        if {$current ne "" && [regexp {;\s*$} $line]} {
            if {![regexp {\+ ROUTED (.*);\s*$} $text -> routed] || [string first "+" $routed] >= 0} {
                error "clock_route: no plain routing for $current in $def_file"
            }
            dict set wires $current $routed
            set current ""
        }
    }
    close $handle
    return $wires
}

# a wire written from DEF routing: each element (ROUTED or NEW) is a path of its own, as a DEF reader encodes it
proc ::clock_encode_wire {net routed} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set shapes 0
    foreach element [split [regsub -all {\mNEW\M} $routed "\x01"] "\x01"] {
        set tokens [regexp -all -inline {\S+} $element]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} { error "clock_route: unknown layer in [$net getName]: $element" }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        set index 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "("} {
                set close [lsearch -start $index $tokens ")"]
                set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
                if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } elseif {[llength $values] == 2} {
                    $encoder addPoint $x $y
                } else {
                    error "clock_route: point not read in [$net getName]: $element"
                }
                set index [expr {$close + 1}]
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr shapes
                set index [expr {$index + 7}]
            } elseif {[regexp {^[A-Z]+$} $token]} {
                error "clock_route: $token not read in [$net getName]: $element"
            } else {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} { error "clock_route: no via $token in [$net getName]" }
                    $encoder addVia $via
                }
                incr shapes
                incr index
            }
        }
    }
    $encoder end
    return $shapes
}

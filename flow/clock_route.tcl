# clock nets above the leaf buffers routed again on met3 and met4, on the routed block (ECO stage)
#
# The detailed router has no layer range for a single net, and with the whole block's range it reaches a clock
# buffer's li1 pins through met1 and met2 runs outside the cell (1,755 such shapes on release-9). So the route goes
# in two passes. The first has the block's range set to met3 and met4 while only the trunk nets and the nets on met3
# over their cells have no wire: the router then climbs from each pin to met3 on a via stack over the access point,
# and the other nets' met3 is out of the way. The second pass routes the displaced nets on every layer and clears the
# first pass's violations. Three passes of the first kind end with some 50 violations; a fourth ran over 20 minutes
# in one window on release-9's block, so the first pass stops there and the second clears them.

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

    set_routing_layers -signal met3-$::env(MAX_ROUTING_LAYER)
    detailed_route -droute_end_iter $::env(CLOCK_ROUTE_END_ITERATION) -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/5_2_${label}_drc.rpt

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

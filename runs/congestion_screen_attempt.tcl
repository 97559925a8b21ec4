# Congestion screen attempt screen-1 (runs/, record release-6): sourced by a POST_GLOBAL_PLACE_TCL hook that ran
# ::congestion_screen and then flow/supplies.tcl, with CONGESTION_TILE = 34.5, CONGESTION_SCREEN_LIMIT = 0.7 and
# CONGESTION_SCREEN_DENSITY = 0.6. It is kept here as the record's script; the flow does not source it, since the
# patch moved one tile south and the global route after timing repair ended with congestion.

proc ::congestion_capacity {} {
    # tracks per um, less the global route's adjustment
    set tech [ord::get_db_tech]
    set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set adjustment $::env(GRT_LAYER_ADJUSTMENT)
    set dbu [$tech getDbUnitsPerMicron]
    set capacity 0.0
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $first || $level > $last} { continue }
        set share [lindex $adjustment [expr {min($level - $first, [llength $adjustment] - 1)}]]
        set capacity [expr {$capacity + (1.0 - $share) * $dbu / double([$layer getPitch])}]
    }
    return $capacity
}

proc ::congestion_map {tile} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($tile * $dbu)}]
    set demand [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} { continue }
        set xs {}; set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} { continue }
                set x [expr {round($x)}]; set y [expr {round($y)}]
            } else {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x; lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] < 2} { continue }
        set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
        # a straight net keeps its length
        set w [expr {max($x1 - $x0, $dbu)}]; set h [expr {max($y1 - $y0, $dbu)}]
        set x1 [expr {$x0 + $w}]; set y1 [expr {$y0 + $h}]
        set density [expr {double($w + $h) / $dbu / ($w / double($dbu) * $h / double($dbu))}]
        for {set col [expr {$x0 / $step}]} {$col <= ($x1 - 1) / $step} {incr col} {
            set ox [expr {(min($x1, ($col + 1) * $step) - max($x0, $col * $step)) / double($dbu)}]
            for {set row [expr {$y0 / $step}]} {$row <= ($y1 - 1) / $step} {incr row} {
                set oy [expr {(min($y1, ($row + 1) * $step) - max($y0, $row * $step)) / double($dbu)}]
                set key "$col,$row"
                set before [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0.0}]
                dict set demand $key [expr {$before + $density * $ox * $oy}]
            }
        }
    }
    set capacity [expr {[::congestion_capacity] * $tile * $tile}]
    dict for {key wire} $demand {
        dict set demand $key [expr {$wire / $capacity}]
    }
    return $demand
}

proc ::congestion_report {label demand limit} {
    set over 0; set worst 0.0
    dict for {key share} $demand {
        if {$share > $limit} { incr over }
        set worst [expr {max($worst, $share)}]
    }
    puts [format "congestion_screen FIGURE %s_tiles_over_limit %d" $label $over]
    puts [format "congestion_screen FIGURE %s_worst_tile_share %.3f" $label $worst]
}

proc ::congestion_screen {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile $::env(CONGESTION_TILE)
    set limit $::env(CONGESTION_SCREEN_LIMIT)
    set step [expr {round($tile * $dbu)}]
    set demand [::congestion_map $tile]
    ::congestion_report before $demand $limit
    set core [$block getCoreArea]
    set blockages {}
    dict for {key share} $demand {
        if {$share <= $limit} { continue }
        lassign [split $key ,] col row
        set x0 [expr {max($col * $step, [$core xMin])}]; set x1 [expr {min(($col + 1) * $step, [$core xMax])}]
        set y0 [expr {max($row * $step, [$core yMin])}]; set y1 [expr {min(($row + 1) * $step, [$core yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} { continue }
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity [expr {100.0 * $::env(CONGESTION_SCREEN_DENSITY)}]
        lappend blockages $blockage
        puts [format "congestion_screen: tile (%.1f %.1f) (%.1f %.1f) um at %.2f of its tracks" \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
            [expr {$y1 / double($dbu)}] $share]
    }
    if {[llength $blockages] == 0} {
        puts "congestion_screen: no tile over [format %.2f $limit] of its tracks"
        return
    }
    # the placement is made again with the flow's own arguments (its global_place.tcl): an incremental placement
    # stopped at once, since the screened tiles hardly raise the block's overflow
    if {[info procs ::do_placement] eq "" || ![info exists ::global_placement_args]} {
        error "congestion_screen: the flow's global placement procedure is not defined here"
    }
    ::do_placement $::global_placement_args
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    ::congestion_report after [::congestion_map $tile] $limit
}

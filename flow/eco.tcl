# ECO on the routed block, a stage of the flow: sourced before filler placement (PRE_FILLCELL_TCL) when ECO_STAGE is
# 1, so that filler placement, metal fill and the final report follow it.
#
# One round: parasitics extracted from the detailed route, repair of transitions, capacitances, setup and hold on
# them at both corners, the new and resized cells legalized with every other cell locked, the wires of each net
# whose pins changed or moved destroyed, and those nets routed again, globally and in detail. Antenna violations of
# the new wires are repaired after that by the flow's antenna rounds (flow/antenna_round.tcl), whose diodes are
# legalized under the padding before their route.
#
# History: on route-8, with 702 changed nets, this form's route ended without violations only after 21 passes
# (eco-5), and an antenna round placed before its route set off DRT-1231 on a new pin at every start (release-1),
# so no repair precedes the route. Release-3's routed block missed only 49 transitions on the diodes of the
# antenna rounds after the route and one SRAM output load, so the round is small there.
source $::env(PADDING_TCL)
if {![info exists ::env(ECO_STAGE)] || $::env(ECO_STAGE) != 1} {
    return
}
set ::clock_tree_built 1
read_sdc $::env(STANGER_SDC)
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]
set ::eco_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt

# parasitics are extracted in a session of their own and read here: extract_parasitics rewrites the wires of the
# database that it reads, and the detailed router then stops on some of them as non-orthogonal (DRT-1010). On route-8
# a plain detailed route of the routed database started cleanly, and the same database after extract_parasitics stopped
# with DRT-1010 on 52 nets (runs/, record eco-2)
proc ::eco_extract {odb spef} {
    set script [file rootname $spef]_extract.tcl
    set handle [open $script w]
    puts $handle "read_db $odb"
    puts $handle {foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }}
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $handle "write_spef $spef"
    close $handle
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
        > [file rootname $spef]_extract.log 2>@1
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# figures of the round, printed as 'eco FIGURE name value' so that the log can be read by a script
proc ::eco_figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco FIGURE %s_setup_slack_ns %.3f" $label $setup]
    puts [format "eco FIGURE %s_hold_slack_ns %.3f" $label $hold]
    puts [format "eco FIGURE %s_max_slew_violations %d" $label [sta::max_slew_violation_count]]
    puts [format "eco FIGURE %s_max_cap_violations %d" $label [sta::max_capacitance_violation_count]]
}

# each net's pins, as a sorted list of instance/pin names, and each instance's master and location
proc ::eco_snapshot {} {
    set nets [dict create]
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
        dict set nets [$net getName] [lsort $pins]
    }
    set insts [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [list $nets $insts]
}

proc ::eco_changed_nets {before} {
    lassign $before nets insts
    set changed {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $insts [$inst getName]] ||
                [dict get $insts [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                set moved 1
            }
        }
        foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
        if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
            lappend changed $net
        }
    }
    return $changed
}

# the router can stop at its start with DRT-1231 on a pin of a net that the round did not touch, whose old wire
# blocks the new access; that net's wire is destroyed too and the route started again
proc ::eco_detailed_route {} {
    set passes [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $::eco_drc -verbose 1 {*}$passes} message]} {
            break
        }
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
            error $message
        }
        set split [string last / $pin_name]
        set inst [$::eco_block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        set net NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error $message
        }
        puts "eco: DRT-1231 at $pin_name, the wire of [$net getName] destroyed, routing again"
        odb::dbWire_destroy [$net getWire]
    }
    set handle [open $::eco_drc]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco FIGURE detailed_route_violations $violations"
}

::eco_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.spef
::eco_figures before

set before [::eco_snapshot]
global_route -start_incremental
# the round reads the route's own extraction, so its margins need not cover the estimates of the earlier stages
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
# the flow erases its own slack margins in the routing stages, so the round has margins of its own
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# only new and resized cells move: every other cell is locked while they are legalized
set locked {}
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists [lindex $before 1] $name] &&
        [lindex [dict get [lindex $before 1] $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(PADDING_TCL)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed [::eco_changed_nets $before]
puts "eco FIGURE rerouted_nets [llength $changed]"
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
# a safeguard: no net whose pins changed or moved may keep a wire into the detailed route; the figure says how many
# the incremental global route left
set kept 0
foreach net [::eco_changed_nets $before] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr kept }
}
puts "eco FIGURE wires_cleared_after_global_route $kept"
global_connect
::eco_detailed_route

# antennas on the new wires: the flow's rounds, with their diodes legalized under the padding
source [file join [file dirname [info script]] antenna_round.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# the round's result, extracted from a copy of the database in its own session
write_db $::env(RESULTS_DIR)/5_2_eco.odb
::eco_extract $::env(RESULTS_DIR)/5_2_eco.odb $::env(RESULTS_DIR)/5_2_eco.spef
::eco_figures after
global_connect

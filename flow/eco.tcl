# ECO on the routed block, sourced by the flow before filler placement (PRE_FILLCELL_TCL), so that it is a stage of
# its own: `make` reruns it, and only it, when the detailed route is unchanged.
#
# One round: parasitics extracted from the detailed route, repair of transitions, capacitances, setup and hold on
# them at both corners, the new and resized cells legalized with every other cell locked, the wires of each net
# whose pins changed or moved destroyed, and those nets routed again, globally and in detail. Antenna violations of
# the new wires are repaired after that, with one more detailed route a round.
source $::env(PADDING_TCL)
set ::clock_tree_built 1
read_sdc $::env(STANGER_SDC)
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]
set ::eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set ::eco_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt

proc ::eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::eco_spef
    read_spef $::eco_spef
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

# the detailed router reads some wires of its own earlier route as non-orthogonal and stops (DRT-1010; route-8's
# first ECO: 48 nets whose database wires have no diagonal segment, then 23, 11, 6 and 5 more on each new start);
# the wires of the nets that it names in the stage's log are destroyed and the route is started again, at most
# five times. On route-8 that was not enough, so the stage is not in the flow (runs/, record route-8)
proc ::eco_detailed_route {} {
    set log [file join $::env(LOG_DIR) 5_3_fillcell.tmp.log]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        if {![catch {::eco_detailed_route_once} message]} {
            return
        }
        if {![string match "*DRT-1010*" $message] || ![file exists $log]} {
            error $message
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set cleared 0
        foreach {match name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $text] {
            set net [$::eco_block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr cleared }
        }
        puts "eco FIGURE drt1010_attempt_${attempt}_wires_cleared $cleared"
        if {$cleared == 0} {
            error $message
        }
    }
    error "eco: the detailed route stopped on DRT-1010 five times"
}

proc ::eco_detailed_route_once {} {
    set passes {}
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        set passes [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    }
    detailed_route -output_drc $::eco_drc -verbose 1 {*}$passes
}

::eco_extract
::eco_figures before

set before [::eco_snapshot]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
# the incremental global route can leave wires on changed nets (route-8's first ECO: the detailed router stopped on
# non-orthogonal wires, DRT-1010, on nets of resized drivers), so every changed net is checked again and cleared
set kept 0
foreach net [::eco_changed_nets $before] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr kept }
}
puts "eco FIGURE wires_cleared_after_global_route $kept"
global_connect
::eco_detailed_route

# antennas on the new wires: repair and route again, at most three rounds
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "eco FIGURE antenna_nets_round_$round $violations"
    if {$violations == 0} break
    repair_antennas
    global_connect
    ::eco_detailed_route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

::eco_extract
::eco_figures after
global_connect

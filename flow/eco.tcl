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
#
# Release-5's round repaired with repair_design, which warned EST-0027 and judged the nets on wire-load models, not
# on the extraction read into timing: it found 20 of 52 transitions and not the SRAM load. The round now sizes by
# the extraction itself: each cell that drives a pin whose transition at any corner is above the limit less the
# margin is given the next drive of its family with at least twice the strength (or the largest there is), and timing
# is read again, up to ECO_SIZE_ROUNDS times; a macro output over its load limit gets a buffer placed at the pin. On
# release-5's routed block (before its ECO stage) this found 11 drivers in one round and one more in a second, which
# cover all 49 transitions of that block, every one of them on a net of a buffer of the flow.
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
proc ::eco_detailed_route {{report ""}} {
    if {$report eq ""} {
        set report $::eco_drc
    }
    set passes [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -verbose 1 {*}$passes} message]} {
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
    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco FIGURE detailed_route_violations $violations"
}


# the next drive of a cell's family: the smallest with at least twice the strength, else the largest stronger one;
# "" when there is none or the cell's name has no drive suffix
proc ::eco_next_size {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> family size]} {
        return ""
    }
    set twice ""
    set stronger ""
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> drive] || "${family}_$drive" ne $name || [get_property $cell dont_use]} {
            continue
        }
        if {$drive > $size && $drive >= 2 * $size && ($twice eq "" || $drive < [lindex $twice 1])} {
            set twice [list $name $drive]
        }
        if {$drive > $size && ($stronger eq "" || $drive > [lindex $stronger 1])} {
            set stronger [list $name $drive]
        }
    }
    if {$twice ne ""} {
        return [lindex $twice 0]
    }
    return [lindex $stronger 0]
}

# cells that drive a signal pin of a cell whose transition, at the worst corner, is above target (ns), or a macro
# input over its own limit (the run-time SRAM view holds the address, data and mask inputs to 0.25 ns, as sign-off
# does); release-6's routed block had five such SRAM inputs, which the first form of this stage left out
proc ::eco_slow_drivers {target} {
    set drivers [dict create]
    sta::with_output_to_variable report { report_check_types -max_slew -violators }
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
        set split [string last / $pin_name]
        set inst [$::eco_block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string map {\\ ""} [string range $pin_name [expr {$split + 1}] end]]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set name [[$driver getInst] getName]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
            dict set drivers $name $slew
        }
    }
    foreach inst [$::eco_block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $target} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
            set name [[$driver getInst] getName]
            if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
                dict set drivers $name $slew
            }
        }
    }
    return $drivers
}

# sizing by the extraction: the drivers of slow pins get a stronger cell, and timing is read again, round by round;
# a fixed (dont-touch) cell, such as an SRAM output buffer, is sized too and may move in the legalization that follows
set ::eco_resized_fixed {}
proc ::eco_size_by_extraction {target rounds} {
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [::eco_slow_drivers $target]
        puts "eco: sizing round $round, [dict size $drivers] drivers of pins over $target ns"
        if {[dict size $drivers] == 0} {
            break
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [$::eco_block findInst $name]
            set old [[$inst getMaster] getName]
            set new [::eco_next_size $old]
            if {$new eq ""} {
                puts [format "eco: %s (%s, %.3f ns) has no stronger cell" $name $old [dict get $drivers $name]]
                continue
            }
            puts [format "eco: %s %s -> %s (%.3f ns)" $name $old $new [dict get $drivers $name]]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {![$inst swapMaster [[ord::get_db] findMaster $new]]} {
                error "eco: $name could not take $new"
            }
            $inst setDoNotTouch $touch
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                lappend ::eco_resized_fixed $inst
            }
            incr changed
        }
        incr resized $changed
        if {$changed == 0} {
            break
        }
    }
    puts "eco FIGURE resized_by_extraction $resized"
}

# a macro output over its load limit: a buffer at the pin drives the old net, and the pin gets a short net of its own
proc ::eco_buffer_macro_outputs {buffer} {
    sta::with_output_to_variable report { report_check_types -max_capacitance -violators }
    set count 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set split [string last / $pin_name]
        set inst [$::eco_block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string map {\\ ""} [string range $pin_name [expr {$split + 1}] end]]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set master [[ord::get_db] findMaster $buffer]
        set name eco_macro_buffer_$count
        set new_net [odb::dbNet_create $::eco_block eco_macro_net_$count]
        set cell [odb::dbInst_create $::eco_block $master $name]
        $iterm disconnect
        $iterm connect $new_net
        [$cell findITerm A] connect $new_net
        [$cell findITerm X] connect $net
        set box [$iterm getBBox]
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        puts "eco: $name ($buffer) at $pin_name, which drove [$net getName]"
        incr count
    }
    puts "eco FIGURE macro_output_buffers $count"
}

# an SRAM clock pin sits alone on a leaf net, so a delay cell ahead of its leaf driver moves that pin only. On
# release-6 the registers' clk arrivals at ss spread over 0.46 ns, but two SRAM read clocks came 0.27 and 0.18 ns
# before the earliest register, which set the core-clock skew at 0.794 ns against 0.6 (runs/, record release-6)
proc ::eco_delay_early_macro_clocks {clock_name lead cell_name} {
    set macro_pins {}
    set macro_names [dict create]
    foreach inst [$::eco_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_clock]} continue
            lappend macro_pins [list $iterm $pin]
            dict set macro_names [get_full_name $pin] 1
        }
    }
    # the timer counts the SRAMs among the registers
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        if {![dict exists $macro_names [get_full_name $pin]]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set earliest [tcl::mathfunc::min {*}$registers]
    set sinks [concat [lmap entry $macro_pins {get_property [lindex $entry 1] arrival_max_rise}] $registers]
    puts [format "eco: earliest register clock pin at %.3f ns, %d SRAM clock pins" $earliest [llength $macro_pins]]
    puts [format "eco FIGURE clock_spread_before_ns %.3f" \
        [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]]

    set master [[ord::get_db] findMaster $cell_name]
    set count 0
    foreach entry $macro_pins {
        lassign $entry iterm pin
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival >= $earliest - $lead} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            puts "eco: [get_full_name $pin] is not alone on its leaf net, left as it is"
            continue
        }
        set leaf [$driver getInst]
        set input ""
        foreach term [$leaf getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input $term
                break
            }
        }
        set upstream [$input getNet]
        set delay_net [odb::dbNet_create $::eco_block eco_clock_delay_net_$count]
        $delay_net setSigType CLOCK
        set delay [odb::dbInst_create $::eco_block $master eco_clock_delay_$count]
        $input disconnect
        $input connect $delay_net
        [$delay findITerm A] connect $upstream
        [$delay findITerm X] connect $delay_net
        $delay setLocation {*}[$leaf getLocation]
        $delay setPlacementStatus PLACED
        puts [format "eco: eco_clock_delay_%d (%s) ahead of %s for %s at %.3f ns (earliest register %.3f ns)" \
            $count $cell_name [$leaf getName] [get_full_name $pin] $arrival $earliest]
        incr count
    }
    puts "eco FIGURE clock_delay_cells $count"
    set sinks [lmap pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {get_property $pin arrival_max_rise}]
    puts [format "eco FIGURE clock_spread_after_ns %.3f" \
        [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]]
}

# clock nets above the leaves on met3 and met4 first, so that the round times the clock wires that remain; off
# unless CLOCK_ROUTE is 1 (see config.mk)
set ::eco_input $::env(RESULTS_DIR)/5_2_route.odb
if {$::env(CLOCK_ROUTE) == 1} {
    source [file join [file dirname [info script]] clock_route.tcl]
    ::clock_route $::eco_input {} clock_route
    set ::eco_input $::env(RESULTS_DIR)/5_2_clock.odb
    write_db $::eco_input
}

::eco_extract $::eco_input [file rootname $::eco_input].spef
::eco_figures before

set before [::eco_snapshot]
global_route -start_incremental
# the round reads the route's own extraction, so its margin need not cover the estimates of the earlier stages
::eco_size_by_extraction [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] $::env(ECO_SIZE_ROUNDS)
::eco_buffer_macro_outputs $::env(ECO_MACRO_BUFFER)
::eco_delay_early_macro_clocks clk $::env(ECO_CLOCK_LEAD) $::env(ECO_CLOCK_DELAY_CELL)
::eco_figures sized
# the pins that the sizing left over their limits, for the log
report_check_types -max_slew -max_capacitance -violators
# sram read data is timed at ECO_SRAM_READ_NS after the clock edge, as the own check does at sign-off, because the
# slow corner's macro is slower than its typical view by an amount no view gives. The arcs are annotated for setup
# only and the sram's delay derate is taken off them.
set eco_sram_cells [get_lib_cells */$::env(ECO_SRAM_MASTER)]
set_timing_derate -late 1.0 -cell_delay $eco_sram_cells
foreach eco_sram [get_cells -hierarchical -filter "ref_name == $::env(ECO_SRAM_MASTER)"] {
    foreach port {0 1} {
        set clock_pin [get_pins [get_full_name $eco_sram]/clk$port]
        foreach pin [get_pins [get_full_name $eco_sram]/dout$port*] {
            foreach scene [get_scenes] {
                foreach edge {-rise -fall} {
                    sta::set_assigned_delay -cell -scene $scene -from $clock_pin -to $pin -max $edge \
                        $::env(ECO_SRAM_READ_NS)
                }
            }
        }
    }
}
report_checks -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(ECO_SRAM_MASTER)"] \
    -filter "direction == output"] -digits 3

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
foreach inst $::eco_resized_fixed { $inst setPlacementStatus FIRM }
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

# trunk nets that the round changed (a delay cell ahead of an SRAM's leaf driver) or that its route took below
# met3 go back to met3 and met4
if {$::env(CLOCK_ROUTE) == 1} {
    write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
    ::clock_route $::env(RESULTS_DIR)/5_2_eco_routed.odb --offending clock_repair
}

# antennas on the new wires: the flow's rounds, with their diodes legalized under the padding
set ::env(ANTENNA_ROUNDS) $::env(ECO_ANTENNA_ROUNDS)
source [file join [file dirname [info script]] antenna_round.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# the round's result, extracted from a copy of the database in its own session
write_db $::env(RESULTS_DIR)/5_2_eco.odb
::eco_extract $::env(RESULTS_DIR)/5_2_eco.odb $::env(RESULTS_DIR)/5_2_eco.spef
::eco_figures after
global_connect

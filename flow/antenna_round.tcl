# antenna rounds after the detailed route, sourced by the flow after it (POST_DETAIL_ROUTE_TCL)
#
# repair_antennas places its diodes without the placement padding of the manufacturability rules (five padding
# misses on route-8, which the filler stage's placement check then refuses), so the new diodes are legalized with
# every other cell locked before the detailed route of each round. On route-8's routed database one round placed
# 450 diodes and took the nets over the antenna ratio from 181 to 28 (runs/, record ant-3), and release-2 kept 25
# after its one round, so rounds go on until none is left or ANTENNA_ROUNDS have run (the ECO stage sets it from
# ECO_ANTENNA_ROUNDS before it sources this file)
source $::env(PADDING_TCL)
set antenna_block [ord::get_db_block]
set antenna_nets [check_antennas]
puts "antenna_round FIGURE antenna_nets_before $antenna_nets"
set passes {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set passes [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set existing [dict create]
    foreach inst [$antenna_block getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_antennas
    set locked {}
    foreach inst [$antenna_block getInsts] {
        if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt -verbose 1 {*}$passes
    set antenna_nets [check_antennas]
    puts "antenna_round FIGURE antenna_nets_after_round_$round $antenna_nets"
}
puts "antenna_round FIGURE antenna_nets_after $antenna_nets"

# Delay balance attempt cts-bal-1 and cts-bal-2 (runs/, record clock-plan): the pass that was inserted into
# flow/clock_plan.tcl just before its sizing pass, with CLOCK_BALANCE_RADIUS (um) and CLOCK_BALANCE_FRACTION (the
# target as a fraction of the sorted cluster arrivals). It is kept here as the record's script; the flow does not
# source it, since both runs came out worse than the tree without it. It needs clock_plan.tcl's procedures and the
# variables port_net and clock_plan::tree_names of that hook.
# delay balance: the level count leaves whole clusters early or late (a clock gate and its registers, or a leaf
# buffer and its registers, by up to 1.2 ns at ss on the placement of release-3's floorplan), so each cluster's input
# is moved to the tree net nearby, of the same clock domain (free-running or behind the same gate) and the same
# polarity, whose arrival brings the cluster's latest register nearest to the target; buffers left without a load
# are taken out
proc clock_plan::driver_pin {net_name} {
  return [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
}

proc clock_plan::edge_arrival {pin parity} {
  return [get_property $pin [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]]
}

# tree nets from the port down: domain (the gate above, or root), polarity against the port, driver location
proc clock_plan::map_tree {port_net} {
  variable tree_names
  variable nets
  set nets [dict create]
  set pending [list [list $port_net root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net domain parity
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] [list $domain $parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $tree_names [$inst getName]]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          set flip [string match *clkinv* [[$inst getMaster] getName]]
          lappend pending [list $out $domain [expr {$parity ^ $flip}]]
        }
      } elseif {[is_gate_inst $inst]} {
        lappend pending [list [output_net $inst] [$inst getName] $parity]
      }
    }
  }
}

# clusters of the free-running domain: its leaf buffers (tree buffers that drive no tree buffer or gate) and the
# clock gates; inside a gate's tree the registers lie within about 0.1 ns of each other, and a gate moved with its
# registers keeps that
proc clock_plan::clusters {} {
  variable tree_names
  variable nets
  set found {}
  dict for {name info} $nets {
    if {[lindex $info 0] ne "root"} continue
    set net [$clock_plan::block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate_inst $inst]} {
        lappend found [list $inst $iterm]
      } elseif {[dict exists $tree_names [$inst getName]]} {
        set out [output_net $inst]
        if {$out eq "NULL"} continue
        set leaf 1
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && ([dict exists $tree_names [[$load getInst] getName]] || [is_gate_inst [$load getInst]])} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend found [list $inst [$inst findITerm A]]
        }
      }
    }
  }
  return $found
}

proc clock_plan::prune {inst} {
  variable tree_names
  while {[dict exists $tree_names [$inst getName]]} {
    set out [output_net $inst]
    if {$out ne "NULL" && [llength [loads $out]] > 0} {
      return
    }
    set input [[$inst findITerm A] getNet]
    dict unset tree_names [$inst getName]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    if {$input eq "NULL" || [llength [loads $input]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} return
    set inst $driver
  }
}

proc clock_plan::balance {port_net target radius round} {
  variable nets
  map_tree $port_net
  # candidate drivers: every tree net's driver output, with its location and edge arrival
  set candidates {}
  dict for {name info} $nets {
    lassign $info domain parity
    set pin [driver_pin $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend candidates [list $name $domain $parity $x $y [edge_arrival $pin $parity]]
  }
  set moved 0
  set added [dict create]
  foreach cluster [clusters] {
    lassign $cluster inst input
    set net [$input getNet]
    lassign [dict get $nets [$net getName]] domain parity
    set out_pin [output_pin [$inst getName]]
    set latest [latest_below $out_pin]
    set now [edge_arrival [driver_pin [$net getName]] $parity]
    set latency [expr {$latest - $now}]
    lassign [$inst getLocation] x0 y0
    set best [$net getName]
    set best_error [expr {abs($latest - $target)}]
    foreach candidate $candidates {
      lassign $candidate name c_domain c_parity x y arrival
      if {[$clock_plan::block findNet $name] eq "NULL"} continue
      if {$c_domain ne $domain || $c_parity != $parity || $name eq [[output_net $inst] getName]} continue
      if {abs($x - $x0) + abs($y - $y0) > $radius} continue
      if {[dict exists $added $name] && [dict get $added $name] >= 2} continue
      # the cluster may come out early but not late: the sizing pass below slows early subtrees, and nothing
      # makes a late one earlier
      if {$arrival + $latency > $target + 0.05} continue
      set error [expr {abs($arrival + $latency - $target)}]
      if {$error < $best_error - 0.1} {
        set best $name
        set best_error $error
      }
    }
    if {$best ne [$net getName]} {
      # a net below the cluster itself is no candidate
      set below 0
      set walk [$clock_plan::block findNet $best]
      for {set step 0} {$step < 30} {incr step} {
        set driver ""
        foreach iterm [$walk getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        if {$driver eq $inst} { set below 1; break }
        set in [expr {[is_gate_inst $driver] ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$in eq "NULL" || [$in getNet] eq "NULL"} break
        set walk [$in getNet]
      }
      if {$below} continue
      set old_driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set old_driver [$iterm getInst] } }
      $input disconnect
      $input connect [$clock_plan::block findNet $best]
      dict incr added $best
      incr moved
      foreach name [list $best [$net getName]] {
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net]} { est::estimate_parasitic_net $sta_net }
      }
      if {$old_driver ne "" && [llength [loads $net]] == 0} {
        prune $old_driver
      }
    }
  }
  puts "clock_plan: balance round $round moved $moved clusters toward [format %.3f $target] ns"
  return $moved
}

proc clock_plan::is_gate_inst {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}
set balance_radius [expr {round([expr {[info exists ::env(CLOCK_BALANCE_RADIUS)] ? $::env(CLOCK_BALANCE_RADIUS) : 0}] * [$clock_plan::block getDbUnitsPerMicron])}]
if {$balance_radius > 0} {
  clock_plan::map_tree $port_net
  set cluster_latest {}
  foreach cluster [clock_plan::clusters] {
    lappend cluster_latest [clock_plan::latest_below [clock_plan::output_pin [[lindex $cluster 0] getName]]]
  }
  set cluster_latest [lsort -real $cluster_latest]
  set balance_target [lindex $cluster_latest [expr {int([llength $cluster_latest] * $::env(CLOCK_BALANCE_FRACTION))}]]
  puts [format "clock_plan: %d clusters, latest register %.3f to %.3f ns" [llength $cluster_latest] [lindex $cluster_latest 0] [lindex $cluster_latest end]]
  for {set round 1} {$round <= 3} {incr round} {
    if {[clock_plan::balance $port_net $balance_target $balance_radius $round] == 0} break
  }
  set cluster_latest {}
  clock_plan::map_tree $port_net
  foreach cluster [clock_plan::clusters] {
    lappend cluster_latest [clock_plan::latest_below [clock_plan::output_pin [[lindex $cluster 0] getName]]]
  }
  set cluster_latest [lsort -real $cluster_latest]
  puts [format "clock_plan: after balance, latest register of each cluster %.3f to %.3f ns" [lindex $cluster_latest 0] [lindex $cluster_latest end]]
}

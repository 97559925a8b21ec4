namespace eval clock_plan {
  variable block [ord::get_db_block]
  variable cell sky130_fd_sc_hd__clkbuf_16
  # loads in pF that keep a clkbuf_16 within 150 ps at tt on leaves, and within about 250 ps above them
  variable leaf_load 0.10
  variable branch_load 0.25
  # registers on a leaf, and subtrees under a buffer above the leaves
  variable leaf_size 14
  variable spread 4
  # placement estimate of a clock wire (met3) in pF/um
  variable wire_cap 0.000215
  # trunk repeaters at most this far apart (um)
  variable trunk_step 1200
  variable rows {}
  variable pin_caps [dict create]
  variable count 0
  variable gate_levels [dict create]
  variable gates [dict create]
  # a new stage's input load: the inverter step may put a clkinv_16 (0.038 pF) where a clkbuf_16 (0.007 pF) was
  # planned, and it runs after the levels are grouped
  variable stage_cap 0.0
}

# rows, for the nearest legal spot of a new buffer
foreach row [$clock_plan::block getRows] {
  set box [$row getBBox]
  lappend clock_plan::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clock_plan::legal_point {x y} {
  variable rows
  set best 1e18
  set point [list $x $y]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 12000)}]
    set distance [expr {abs($px - $x) + abs($y0 - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $px $y0]
    }
  }
  return $point
}

proc clock_plan::centroid {nodes} {
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [dict get $node x]}]
    set sum_y [expr {$sum_y + [dict get $node y]}]
  }
  set count [llength $nodes]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc clock_plan::extent {nodes} {
  set xs [lmap node $nodes {dict get $node x}]
  set ys [lmap node $nodes {dict get $node y}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clock_plan::load {nodes} {
  variable wire_cap
  lassign [extent $nodes] width height
  set width [expr {$width / 1000.0}]
  set height [expr {$height / 1000.0}]
  set pins 0.0
  foreach node $nodes {
    set pins [expr {$pins + [dict get $node cap]}]
  }
  set wire [expr {max($width + $height, 0.75 * sqrt([llength $nodes] * $width * $height))}]
  return [expr {$pins + $wire * $wire_cap}]
}

proc clock_plan::halves {nodes first groups} {
  lassign [extent $nodes] width height
  set key [expr {$width >= $height ? "x" : "y"}]
  set sorted [lmap pair [lsort -real -index 0 [lmap node $nodes {list [dict get $node $key] $node}]] {lindex $pair 1}]
  set count [llength $nodes]
  set cut [expr {max(1, min($count - 1, round(double($count) * $first / $groups)))}]
  return [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
}

# bisection along the longer side until every group's estimated load is within the limit; each cut follows the
# number of groups that the load asks for, so that the groups come out of about equal load
proc clock_plan::split {nodes limit} {
  set estimate [load $nodes]
  if {[llength $nodes] <= 1 || $estimate <= $limit} {
    return [list $nodes]
  }
  set groups [expr {max(2, int(ceil($estimate / $limit)))}]
  lassign [halves $nodes [expr {$groups / 2}] $groups] low high
  return [concat [split $low $limit] [split $high $limit]]
}

proc clock_plan::pin_cap {iterm} {
  variable pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_caps $key]} {
    set cap 0.0
    foreach lib_pin [get_lib_pins -quiet */$key] {
      set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
    }
    dict set pin_caps $key $cap
  }
  return [dict get $pin_caps $key]
}

proc clock_plan::pin_node {iterm level} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [dict create iterm $iterm x $x y $y level $level cap [pin_cap $iterm] weight 1]
}

proc clock_plan::connect {net nodes} {
  foreach node $nodes {
    set iterm [dict get $node iterm]
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_plan::add_buffer {prefix level location nodes} {
  variable block
  variable cell
  variable count
  incr count
  set name ${prefix}_l${level}_$count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [legal_point {*}$location] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # the net must not share the buffer's name: a netlist with a cell and a wire of one name is refused by Yosys
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  connect $net $nodes
  set node [pin_node [$inst findITerm A] $level]
  dict set node cap $clock_plan::stage_cap
  dict set node weight [weight $nodes]
  return $node
}

proc clock_plan::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# a clock gate passes the clock on to further clock pins
proc clock_plan::is_gate {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_plan::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_plan::weight {nodes} {
  set total 0
  foreach node $nodes {
    incr total [dict get $node weight]
  }
  return $total
}

# registers a subtree of the level holds
proc clock_plan::capacity {level} {
  variable leaf_size
  variable spread
  return [expr {$leaf_size * $spread ** ($level - 1)}]
}

# cut by weight, along the longer side
proc clock_plan::partition {nodes groups} {
  if {$groups <= 1 || [llength $nodes] <= 1} {
    return [list $nodes]
  }
  set first [expr {$groups / 2}]
  lassign [extent $nodes] width height
  set key [expr {$width >= $height ? "x" : "y"}]
  set sorted [lmap pair [lsort -real -index 0 [lmap node $nodes {list [dict get $node $key] $node}]] {lindex $pair 1}]
  set target [expr {double([weight $nodes]) * $first / $groups}]
  set sum 0
  set cut 0
  foreach node $sorted {
    if {$cut > 0 && $sum + [dict get $node weight] / 2.0 > $target} {
      break
    }
    incr sum [dict get $node weight]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [partition [lrange $sorted 0 $cut-1] $first] [partition [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# buffers of the level over the nodes: nodes one level down are their own loads, the others are shared out by
# weight among subtrees one level down, so that every register ends at the same depth; the loads are then cut
# into groups within the load limit, one buffer each
proc clock_plan::grow {prefix nodes level} {
  variable leaf_load
  variable branch_load
  set children {}
  set rest {}
  foreach node $nodes {
    if {[dict get $node level] == $level - 1} {
      lappend children $node
    } else {
      lappend rest $node
    }
  }
  if {[llength $rest]} {
    set groups [expr {max(1, int(ceil(double([weight $rest]) / [capacity [expr {$level - 1}]])))}]
    foreach group [partition $rest $groups] {
      if {[llength $group]} {
        lappend children {*}[grow $prefix $group [expr {$level - 1}]]
      }
    }
  }
  set built {}
  foreach group [split $children [expr {$level == 1 ? $leaf_load : $branch_load}]] {
    lappend built [add_buffer $prefix $level [centroid $group] $group]
  }
  return $built
}

# the loads of a clock net as nodes: registers, sram clock pins, and clock gates with their own trees built; a gate
# drives one buffer beside it, because it is too weak for a spread net
proc clock_plan::collect {prefix net} {
  set nodes {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $iterm]} {
      set top [tree ${prefix}_g [output_net $inst] [collect ${prefix}_g [output_net $inst]] 2]
      $inst setLocation {*}[legal_point [dict get $top x] [dict get $top y]]
      $inst setPlacementStatus PLACED
      connect [output_net $inst] [list $top]
      dict set clock_plan::gate_levels [expr {[dict get $top level] + 1}] 1
      dict set clock_plan::gates [$inst getName] [expr {[dict get $top level] + 1}]
      set node [pin_node $iterm [expr {[dict get $top level] + 1}]]
      dict set node weight [dict get $top weight]
      lappend nodes $node
    } else {
      lappend nodes [pin_node $iterm 0]
    }
  }
  return $nodes
}

# levels are added until one buffer drives the whole tree; where no group within the limit joins two nodes, the
# nodes are joined in pairs
proc clock_plan::tree {prefix net nodes lowest} {
  set level $lowest
  foreach node $nodes {
    set level [expr {max($level, [dict get $node level] + 1)}]
  }
  set nodes [grow $prefix $nodes $level]
  while {[llength $nodes] > 1} {
    incr level
    set count [llength $nodes]
    set joined [grow $prefix $nodes $level]
    if {[llength $joined] == $count} {
      # no group joined two nodes: the single buffers just made are taken out again before the pairs are built
      foreach node $joined {
        set inst [[dict get $node iterm] getInst]
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      set joined {}
      foreach group [partition $nodes [expr {($count + 1) / 2}]] {
        lappend joined [add_buffer $prefix $level [centroid $group] $group]
      }
    }
    set nodes $joined
  }
  return [lindex $nodes 0]
}

# the channel between the two sram columns
set macro_spans {}
foreach inst [$clock_plan::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
  }
}
set macro_middle [expr {([tcl::mathfunc::min {*}[lmap span $macro_spans {lindex $span 0}]] \
  + [tcl::mathfunc::max {*}[lmap span $macro_spans {lindex $span 1}]]) / 2}]
set channel_west [tcl::mathfunc::max {*}[lmap span $macro_spans {expr {[lindex $span 1] <= $macro_middle ? [lindex $span 1] : -1}}]]
set channel_east [tcl::mathfunc::min {*}[lmap span $macro_spans {expr {[lindex $span 0] >= $macro_middle ? [lindex $span 0] : 1e12}}]]
set channel_x [expr {($channel_west + $channel_east) / 2}]

# core clock tree
set clock_name clk
set port [lindex [get_property [get_clocks $clock_name] sources] 0]
set port_term [$clock_plan::block findBTerm [get_full_name $port]]
set port_net [$port_term getNet]
foreach stage_pin [list sky130_fd_sc_hd__clkinv_16/A $clock_plan::cell/A] {
  foreach lib_pin [get_lib_pins -quiet */$stage_pin] {
    set clock_plan::stage_cap [expr {max($clock_plan::stage_cap, [get_property $lib_pin capacitance])}]
  }
}
set top [clock_plan::tree $clock_name $port_net [clock_plan::collect $clock_name $port_net] 1]

# trunk from the port down the channel to the top of the tree, in equal steps
set port_box [$port_term getBBox]
set port_y [$port_box yMin]
set steps [expr {max(1, int(ceil((abs($port_y - [dict get $top y]) + abs($channel_x - [dict get $top x])) / 1000.0 / $clock_plan::trunk_step)))}]
set below $top
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {round([dict get $top y] + ($port_y - [dict get $top y]) * double($step) / $steps)}]
  set below [clock_plan::add_buffer ${clock_name}_trunk [expr {[dict get $top level] + $step}] [list $channel_x $y] [list $below]]
}
clock_plan::connect $port_net [list $below]
puts "clock_plan: $clock_name tree of [dict get $below level] levels, $clock_plan::count buffers"

# inverters in place of buffers on every level that no gate takes, in an even number between two gate levels and
# above the highest, so that every register and every gate sees the clock upright; an inverter stage is about half
# the delay of a buffer stage
set top_name [[[dict get $below iterm] getInst] getName]
set top_level [dict get $below level]
set inverted {}
set run {}
for {set level 1} {$level <= $top_level + 1} {incr level} {
  if {$level > $top_level || [dict exists $clock_plan::gate_levels $level]} {
    lappend inverted {*}[lrange $run [expr {[llength $run] % 2}] end]
    set run {}
  } else {
    lappend run $level
  }
}
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
foreach inst [$clock_plan::block getInsts] {
  if {[regexp "^${clock_name}_(?:.*_)?l(\\d+)_\\d+\$" [$inst getName] -> level] && $level in $inverted} {
    set name [$inst getName]
    set location [$inst getLocation]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $clock_plan::block $inverter $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
  }
}
puts "clock_plan: inverting levels $inverted"

# tree map
namespace eval clock_plan {
  variable tree_names [dict create]
  variable parents [dict create]
  variable children [dict create]
  variable sinks [dict create]
  variable cells [dict create]
  variable outputs [dict create]
  variable levels [dict create]
}

foreach inst [$clock_plan::block getInsts] {
  if {[regexp "^${clock_name}_(?:.*_)?l(\\d+)_\\d+\$" [$inst getName] -> level]} {
    dict set clock_plan::tree_names [$inst getName] $level
  }
}

proc clock_plan::map {net parent} {
  variable tree_names
  variable gates
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $load] getInst]
    set name [$inst getName]
    if {[dict exists $tree_names $name]} {
      set level [dict get $tree_names $name]
    } elseif {[dict exists $gates $name]} {
      set level [dict get $gates $name]
    } else {
      dict lappend clock_plan::sinks $parent $load
      continue
    }
    set cell [get_cells -of_objects $load]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    dict set clock_plan::parents $name $parent
    dict lappend clock_plan::children $parent $name
    dict set clock_plan::cells $name [list $inst $cell]
    dict set clock_plan::outputs $name $output
    dict lappend clock_plan::levels $level $name
    map [get_nets -of_objects $output] $name
  }
}

# lone branches
proc clock_plan::location {name} {
  lassign [[lindex [dict get $clock_plan::cells $name] 0] getLocation] x y
  return [list $x $y]
}

proc clock_plan::domain {name} {
  variable parents
  variable gates
  while {$name ne "" && ![dict exists $gates $name]} {
    set name [dict get $parents $name]
  }
  return $name
}

proc clock_plan::net_nodes {name} {
  return [lmap iterm [loads [output_net [lindex [dict get $clock_plan::cells $name] 0]]] {pin_node $iterm 0}]
}

proc clock_plan::input_node {name} {
  set inst [lindex [dict get $clock_plan::cells $name] 0]
  return [pin_node [$inst findITerm [expr {[dict exists $clock_plan::gates $name] ? "CLK" : "A"}]] 0]
}

# a run of single-load buffers above a node is taken out, and the node hangs on the nearest node one level up in
# the same gate's domain. Depth and polarity stay as they were, since every level has one cell type
proc clock_plan::fold {} {
  variable parents
  variable children
  variable sinks
  variable gates
  variable cells
  variable levels
  variable tree_names
  variable fold_load
  variable fold_reach
  set folded 0
  set removed {}
  set hosts {}
  dict for {name parent} $parents {
    if {$parent eq "" || [dict exists $gates $parent] || [llength [dict get $children $parent]] < 2} {
      continue
    }
    if {[dict exists $gates $name] || [dict exists $sinks $name] || [llength [dict get $children $name]] != 1} {
      continue
    }
    set chain {}
    set node $name
    while {![dict exists $gates $node] && ![dict exists $sinks $node] && [llength [dict get $children $node]] == 1} {
      lappend chain $node
      set node [lindex [dict get $children $node] 0]
    }
    set kept 0
    foreach sibling [dict get $children $parent] {
      if {$sibling ni $removed} {
        incr kept
      }
    }
    # a chain that took a branch in this round stays, and so does the last load of a net
    set blocked [expr {$parent in $removed || $kept < 2}]
    foreach link $chain {
      if {$link in $hosts} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set level [expr {[dict exists $gates $node] ? [dict get $gates $node] : [dict get $tree_names $node]}]
    set home [domain $parent]
    lassign [location $node] x y
    set best ""
    foreach candidate [dict get $levels [expr {$level + 1}]] {
      if {$candidate in $chain || $candidate in $removed || ([dict exists $children $candidate] \
        && [llength [dict get $children $candidate]] == 1 && $candidate ni $hosts)} {
        continue
      }
      if {[dict exists $gates $candidate] || [domain $candidate] ne $home} {
        continue
      }
      lassign [location $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $fold_reach * 1000 || ($best ne "" && $distance >= [lindex $best 0])} {
        continue
      }
      if {[load [concat [net_nodes $candidate] [list [input_node $node]]]] <= $fold_load} {
        set best [list $distance $candidate]
      }
    }
    if {$best eq ""} {
      continue
    }
    set target [output_net [lindex [dict get $cells [lindex $best 1]] 0]]
    connect $target [list [input_node $node]]
    foreach link $chain {
      set inst [lindex [dict get $cells $link] 0]
      set net [output_net $inst]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      lappend removed $link
    }
    lappend hosts [lindex $best 1]
    incr folded
  }
  return [list $folded [llength $removed]]
}

proc clock_plan::remap {net} {
  foreach table {parents children sinks cells outputs levels} {
    set clock_plan::$table [dict create]
  }
  map $net ""
}

# the chains that stay are spread evenly from parent to load, so that each stage drives a share of the wire and
# a smaller driver can slow it. Stacked at the load, the stages took 0.06 to 0.26 ns each at any size
proc clock_plan::spread {} {
  variable children
  variable parents
  variable sinks
  variable gates
  variable cells
  set moved 0
  dict for {name parent} $parents {
    if {[dict exists $gates $name] || [dict exists $gates $parent] || ![dict exists $cells $parent]} {
      continue
    }
    if {[llength [dict get $children $parent]] < 2} {
      continue
    }
    set chain {}
    set node $name
    while {![dict exists $gates $node] && ![dict exists $sinks $node] && [llength [dict get $children $node]] == 1} {
      lappend chain $node
      set node [lindex [dict get $children $node] 0]
    }
    if {[llength $chain] == 0} {
      continue
    }
    lassign [location $parent] x0 y0
    if {[dict exists $sinks $node] || [dict exists $gates $node]} {
      lassign [location $node] x1 y1
    } else {
      set points [lmap child [dict get $children $node] {location $child}]
      set x1 [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y1 [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    }
    set stages [expr {[llength $chain] + 1}]
    set index 0
    foreach link [concat $chain [list $node]] {
      incr index
      if {[dict exists $gates $link]} {
        break
      }
      set x [expr {round($x0 + ($x1 - $x0) * double($index) / $stages)}]
      set y [expr {round($y0 + ($y1 - $y0) * double($index) / $stages)}]
      set inst [lindex [dict get $cells $link] 0]
      $inst setLocation {*}[legal_point $x $y]
      incr moved
    }
  }
  return $moved
}

proc clock_plan::sink_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_plan::worst_slew {name} {
  set worst 0.0
  set pin [dict get $clock_plan::outputs $name]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return $worst
}

proc clock_plan::resize {name master} {
  lassign [dict get $clock_plan::cells $name] inst cell
  $inst swapMaster $master
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      est::estimate_parasitic_net $net
    }
  }
}

# end pins of every node
proc clock_plan::survey {} {
  variable levels
  variable sinks
  variable children
  variable ends
  foreach level [lsort -integer [dict keys $levels]] {
    foreach name [dict get $levels $level] {
      set pins {}
      if {[dict exists $sinks $name]} {
        lappend pins {*}[dict get $sinks $name]
      }
      if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
          lappend pins {*}[dict get $ends $child]
        }
      }
      set early ""
      set late ""
      foreach pin $pins {
        set arrival [sink_arrival $pin]
        if {$early eq "" || $arrival < [lindex $early 0]} {
          set early [list $arrival $pin]
        }
        if {$late eq "" || $arrival > [lindex $late 0]} {
          set late [list $arrival $pin]
        }
      }
      dict set ends $name [list [lindex $early 1] [lindex $late 1]]
    }
  }
}

# family sizes
proc clock_plan::sizes {name} {
  set master [[lindex [dict get $clock_plan::cells $name] 0] getMaster]
  set family [regsub {_\d+$} [$master getName] ""]
  set found {}
  foreach size {1 2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${family}_$size]
    if {$candidate ne "NULL"} {
      lappend found $candidate
    }
  }
  return $found
}

# reach outside the band
proc clock_plan::outside {name low high} {
  lassign [dict get $clock_plan::ends $name] early late
  return [expr {max([sink_arrival $late] - $high, $low - [sink_arrival $early])}]
}

# one sizing pass, top down. A trial is judged at the node's end pins rather than its output, since a smaller
# driver also slows its loads through its transition, and nodes within the band are left alone so that the passes
# settle
proc clock_plan::trim {low high} {
  variable children
  variable sinks
  set moved 0
  set queue [dict get $children ""]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    if {[dict exists $children $name]} {
      lappend queue {*}[dict get $children $name]
    }
    set miss [outside $name $low $high]
    if {$miss <= 0.0} {
      continue
    }
    set inst [lindex [dict get $clock_plan::cells $name] 0]
    set start [$inst getMaster]
    set limit [expr {[dict exists $sinks $name] ? $clock_plan::leaf_slew : $clock_plan::branch_slew}]
    set best [list $miss $start]
    foreach candidate [sizes $name] {
      if {$candidate eq $start} {
        continue
      }
      resize $name $candidate
      if {[worst_slew $name] > $limit} {
        continue
      }
      set miss [outside $name $low $high]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $candidate]
      }
    }
    if {[$inst getMaster] ne [lindex $best 1]} {
      resize $name [lindex $best 1]
    }
    if {[lindex $best 1] ne $start} {
      incr moved
    }
  }
  return $moved
}

proc clock_plan::masters {} {
  set found [dict create]
  dict for {name cell} $clock_plan::cells {
    dict set found $name [[lindex $cell 0] getMaster]
  }
  return $found
}

namespace eval clock_plan {
  # transition limits at ss: 0.20 ns on the registers is about 0.14 ns at tt
  variable leaf_slew 0.20
  variable branch_slew 0.40
  # farthest neighbour (um) for a folded branch, and the load (pF) its net may then reach
  variable fold_reach 700
  variable fold_load 0.35
  # sizing passes, and the band below the first pass's latest pin that every clock pin is brought into (ns)
  variable passes 8
  variable band 0.20
  variable ends [dict create]
}

set_propagated_clock [get_clocks $clock_name]
clock_plan::map [get_nets [$port_net getName]] ""
for {set round 1} {$round <= 3} {incr round} {
  lassign [clock_plan::fold] folded removed
  puts "clock_plan: fold round $round, $folded branches hung on a neighbour, $removed buffers removed"
  clock_plan::remap [get_nets [$port_net getName]]
  if {$folded == 0} {
    break
  }
}
puts "clock_plan: chains spread, [clock_plan::spread] buffers moved"
estimate_parasitics -placement

# balance by delay
set best_pass ""
for {set pass 1} {$pass <= $clock_plan::passes} {incr pass} {
  clock_plan::survey
  set top_name [lindex [dict get $clock_plan::children ""] 0]
  lassign [dict get $clock_plan::ends $top_name] early late
  set earliest [clock_plan::sink_arrival $early]
  set latest [clock_plan::sink_arrival $late]
  set spread [expr {$latest - $earliest}]
  puts [format "clock_plan: pass %d, clock pins from %.3f to %.3f ns" $pass $earliest $latest]
  # the band stays where the first pass found the latest pin; aimed at each pass's latest, the target ran away
  # (4.79 to 5.26 ns in four passes, cts-d4)
  if {$pass == 1} {
    set high $latest
  }
  if {$best_pass eq "" || $spread < [lindex $best_pass 0]} {
    set best_pass [list $spread $pass [clock_plan::masters]]
  }
  if {$pass == $clock_plan::passes} {
    break
  }
  set moved [clock_plan::trim [expr {$high - $clock_plan::band}] $high]
  if {$moved == 0} {
    break
  }
}
lassign $best_pass spread pass sizes
dict for {name master} $sizes {
  if {[[lindex [dict get $clock_plan::cells $name] 0] getMaster] ne $master} {
    clock_plan::resize $name $master
  }
}
puts [format "clock_plan: sizes of pass %d kept, spread %.3f ns" $pass $spread]
unset_propagated_clock [get_clocks $clock_name]

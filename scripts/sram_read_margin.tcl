proc cannot_run {message} {
  puts "sram_read_margin: cannot run: $message"
  exit 2
}

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}

# the slow corner, where the sram is slower than its typical view by an amount no view gives
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set read_ns [expr {[info exists ::env(READ_NS)] ? $::env(READ_NS) : 3.0}]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_count 8

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
foreach path [list $cell_lib $sram_lib $::env(ODB) $::env(SDC)] {
  if {![file isfile $path]} {
    cannot_run "no file $path"
  }
}

if {[catch {
  read_db $::env(ODB)
  read_liberty $cell_lib
  read_liberty $sram_lib
  set placement [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
  set ::clock_tree_built [expr {!$placement}]
  read_sdc $::env(SDC)

  # parasitics: sign-off's extraction for this corner, or the placement estimate for a block not yet routed
  if {$placement} {
    set layer_values $::env(FLOW_BUILD)/platform/setRC.tcl
    if {![file isfile $layer_values]} {
      error "no file $layer_values"
    }
    source $layer_values
    estimate_parasitics -placement
  } else {
    if {![info exists ::env(SPEF)] || ![file isfile $::env(SPEF)]} {
      error "no parasitics: SPEF is not set or not a file"
    }
    read_spef $::env(SPEF)
  }

  # read data at read_ns after the clock edge at the sram's pin. The annotation replaces the view's arc, and the
  # sram's 10% delay derate is taken off so that the arc is exactly read_ns.
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams [$inst getName]
    }
  }
  if {[llength $srams] != $sram_count} {
    error "[llength $srams] instances of $sram_master, expected $sram_count"
  }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$sram_master]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$sram_master]
  set arcs 0
  foreach name $srams {
    foreach port {0 1} {
      set clock_pin [get_pins $name/clk$port]
      foreach pin [get_pins $name/dout$port*] {
        sta::set_assigned_delay -cell -from $clock_pin -to $pin -max -rise $read_ns
        sta::set_assigned_delay -cell -from $clock_pin -to $pin -max -fall $read_ns
        incr arcs
      }
    }
  }

  # worst setup slack through the read data pins of each sram
  set results {}
  set worst ""
  foreach name $srams {
    set paths [find_timing_paths -through [get_pins $name/dout*] -path_delay max -group_path_count 1 \
                 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no timed path from the read data of $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "no slack for the read data of $name"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [lindex [get_property $path points] 0]
    set start_pin [get_full_name [get_property $start pin]]
    if {![string match "$name/dout*" $start_pin]} {
      error "the worst path of $name starts at $start_pin, not at a read data pin"
    }
    lappend results [list $name $slack $endpoint $start_pin]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }

  # the clock-to-read-data delay that each worst path used, from its report
  set checked {}
  foreach result $results {
    lassign $result name slack endpoint start_pin
    sta::redirect_string_begin
    report_checks -through [get_pins $start_pin] -to [get_pins $endpoint] -digits 3
    set report [sta::redirect_string_end]
    set pattern "\\n\\s*(\\S+)\\s+\\S+\\s+\[v^\]\\s+[string map {. \\. [ \\[ ] \\]} $start_pin]\\s"
    if {![regexp $pattern $report -> arc_delay] || ![string is double -strict $arc_delay]} {
      error "no clock-to-read-data delay in the report of $start_pin"
    }
    if {abs($arc_delay - $read_ns) > 0.0005} {
      error "$start_pin is timed with $arc_delay ns from the clock, not $read_ns"
    }
    lappend checked [linsert $result 2 $arc_delay]
  }
  set results $checked
} message]} {
  cannot_run $message
}

puts [format "sram_read_margin: %d read data arcs at %.2f ns, %s, %s" $arcs $read_ns $corner \
        [expr {$placement ? "placement parasitics, ideal clocks" : "extracted parasitics"}]]
foreach result [lsort -index 1 -real $results] {
  lassign $result name slack arc_delay endpoint start_pin
  set verdict [expr {$slack < 0 ? "VIOLATION" : "ok"}]
  puts [format "%s %s worst slack %.3f ns, %s to %s (clock to read data %.3f ns)" $verdict $name $slack $start_pin \
          $endpoint $arc_delay]
  puts [format "FIGURE sram_read_slack_ns:%s %.3f" $name $slack]
}
puts [format "FIGURE sram_read_slack_ns %.3f" $worst]
exit [expr {$worst < 0 ? 1 : 0}]

# Timing repair of a stage whose clock tree is built: the constraints are read again, since
# the port budgets count from the built tree, and the repaired cells are legalised. The
# wires are estimated from the placement, or taken from the global routes (parasitics
# global_routing), which the global router then updates for what the repair changed, as
# the flow's own repair after global routing does.
# The port budgets' reference register is the one nearest the mean clock arrival when the SDC
# is read, so the SDC is read with the parasitics in place. (Read before them on run T16's
# global routes, the reference happened to stand within 0.2 ps of the mean; nothing else
# ensured that.)
#
# Hold buffers that earlier sessions put on an input port's wire, ahead of its first fanout,
# delay every path from the port, the longest too. A session with STRIP_PORT_HOLD removes
# them before it repairs, and the fast-corner sessions after it put back only what hold then
# needs. Run T16's global routes had two on cfg_out_ready (33 ps at SS) while its hold paths
# kept 21 ps of slack at FF, and setup from it missed by 16.7 ps at SS.
# The walk counts a net's loads, not its pins: counting the driving buffer's own output pin
# too, it stopped after the first buffer of a chain, and on run T21 the second of two on
# cfg_out_ready (hold13121, 15.8 ps at SS) stayed, where the flat setup check at SS then
# missed by 2.0 ps at u_config/cfg_out_data[27].
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_hold_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    while {[llength [set loads [net_loads $net]]] == 1 && [llength [$net getBTerms]] <= 1} {
      set inst [[lindex $loads 0] getInst]
      if {![regexp {(^|/)hold\d+$} [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      lappend found [$inst getName]
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return $found
}

# SETUP-CRITICAL NETS
# A session of the fast corner alone cannot see setup at the slow corner, and its hold cells
# (HB4xp67: 44 ps at FF, 126 ps at SS) can land on a net that setup-critical paths share.
# On run T20 the last sessions on the global routes, at FF, put one on cfg_out_ready's wire
# and one behind u_reset_ctrl/port_open, and setup at SS then missed by 119.5 and 23.5 ps,
# with no slow-corner session after them. A slow-corner session with SETUP_CRITICAL_OUT
# therefore writes every net whose worst setup slack is under SETUP_CRITICAL_PS (ps); a
# fast-corner session with SETUP_CRITICAL_IN (one or more such files) holds those nets
# against the resizer while it repairs hold, and releases them after. A hold cell then
# goes only on a net whose every path had at least that much setup slack at SS, so it cannot
# break setup there as long as its own delay at SS stays under the figure. A hold miss whose
# every net is held stays for the ECO on the routed database, whose setup check stops the
# stage if a hold cell costs setup.
# Slacks come in the kit's time unit, ps.
proc write_setup_critical_nets {file_name threshold_ps} {
  set count 0
  set out [open $file_name w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slack ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin [$iterm getName /]]
        if {$pin ne "NULL"} {
          set slack [get_property $pin slack_max]
        }
      }
    }
    if {$slack eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set slack [get_property [get_ports [$bterm getName]] slack_max]
        }
      }
    }
    if {$slack ne "" && $slack < $threshold_ps} {
      puts $out [$net getName]
      incr count
    }
  }
  close $out
  puts "Setup-critical nets: $count under $threshold_ps ps at [lindex $::env(CORNERS) 0], in $file_name"
  # The registers' data pins under the same figure, each with its slack, beside the nets.
  set count 0
  set out [open [endpoint_file $file_name] w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $threshold_ps} {
      puts $out "[get_full_name $pin] $slack"
      incr count
    }
  }
  close $out
  puts "Setup-critical register pins: $count under $threshold_ps ps, in [endpoint_file $file_name]"
}

proc endpoint_file {file_name} {
  return [file rootname $file_name]_endpoints.txt
}

# Holds the nets that the files name, where they still exist; returns the nets held.
proc hold_setup_critical_nets {file_names} {
  set block [ord::get_db_block]
  set held {}
  foreach file_name $file_names {
    set in [open $file_name]
    foreach name [split [string trim [read $in]] "\n"] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    close $in
  }
  puts "Setup-critical nets held during hold repair: [llength $held]"
  return $held
}

# HOLD AT HELD ENDPOINTS
# A hold miss on a path whose every net is held stays after that repair. Where the register
# pin that misses has at least SETUP_ENDPOINT_PS (ps) of setup slack at SS itself, the net
# into it is released, and hold is repaired once more with plain buffers only, the hold cells
# set not to be used: in the kit's Liberty a BUFx2 gives 27 to 30 ps at SS and 12.5 to 17 ps
# at FF, where HB4xp67 gives 96.5 and 43.2 ps. The resizer puts behind a hold buffer only the
# loads that miss hold, so the net's other loads keep their paths. On the global routes of
# commit 76e898d's flow, where the port hold buffers were first stripped whole, two such
# misses stayed at FF, both from the configuration ports into u_config (state[6] -3.7 ps,
# buffer_count[0] -3.1 ps), on nets held at 136.5 and 158.0 ps with the pins at 170.7 and
# 158.0 ps of setup slack at SS.
proc endpoint_setup_slacks {file_names} {
  set slacks [dict create]
  foreach file_name $file_names {
    set in [open [endpoint_file $file_name]]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line name slack
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
    close $in
  }
  return $slacks
}

# Releases the held net into each register pin that misses hold by the margin and has the
# setup slack at SS; returns the nets released.
proc release_held_endpoint_nets {held slacks threshold_ps} {
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set released {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    set name [get_full_name $pin]
    set setup [expr {[dict exists $slacks $name] ? [format "%.1f ps" [dict get $slacks $name]] : "over the list's figure"}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [lsearch -exact $held $net] < 0} {
      continue
    }
    if {[dict exists $slacks $name] && [dict get $slacks $name] < $threshold_ps} {
      puts [format "Hold at held endpoints: %s, hold slack %.1f ps, setup slack at SS %s, left" $name $hold $setup]
      continue
    }
    puts [format "Hold at held endpoints: %s, hold slack %.1f ps, setup slack at SS %s, net %s released" \
      $name $hold $setup [$net getName]]
    $net setDoNotTouch 0
    lappend released $net
  }
  return $released
}

# Runs script in the caller's scope with the nets of the files that SETUP_CRITICAL_IN names
# held, where it is set, and releases them after; the repair sessions and the ECO's hold
# steps repair through it. With SETUP_ENDPOINT_PS, misses left on held nets are repaired once
# more at their register pins, as above.
proc with_setup_critical_held {script} {
  set held {}
  if {[info exists ::env(SETUP_CRITICAL_IN)]} {
    set held [hold_setup_critical_nets $::env(SETUP_CRITICAL_IN)]
  }
  try {
    uplevel 1 $script
    if {[llength $held] && [info exists ::env(SETUP_ENDPOINT_PS)]} {
      set slacks [endpoint_setup_slacks $::env(SETUP_CRITICAL_IN)]
      set released [release_held_endpoint_nets $held $slacks $::env(SETUP_ENDPOINT_PS)]
      puts "Hold at held endpoints: [llength $released] nets released"
      if {[llength $released]} {
        set_dont_use $::env(FLOW_HOLD_CELLS)
        try {
          uplevel 1 $script
        } finally {
          unset_dont_use $::env(FLOW_HOLD_CELLS)
        }
      }
    }
  } finally {
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
}

# The SDC read between two estimates: the reference register is chosen with the parasitics
# in place, and the loads that the SDC sets are timed with them.
proc read_sdc_with_parasitics {sdc parasitics} {
  estimate_parasitics -$parasitics
  read_sdc $sdc
  estimate_parasitics -$parasitics
}

# The worst and total setup and hold slack, one line each that starts with PREFIX, in ps;
# returns them as a dict of setup and hold worst slacks (the judge and ECO sessions).
proc worst_slacks {prefix tag} {
  set worst {}
  foreach {check side} {setup max hold min} {
    dict set worst $check [expr {[sta::worst_slack_cmd $side] * 1e12}]
    puts [format "%s %s %s worst %.1f ps, total %.1f ps" $prefix $tag $check \
      [dict get $worst $check] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  }
  return $worst
}

# The command that one of the flow's helpers would run, taken from its call to log_cmd without
# running it, so that a session adds to the helper's arguments rather than copying them.
proc helper_command {helper} {
  rename ::log_cmd ::helper_command_log_cmd
  proc ::log_cmd {args} {
    set ::helper_command_words $args
  }
  try {
    $helper
  } finally {
    rename ::log_cmd {}
    rename ::helper_command_log_cmd ::log_cmd
  }
  return $::helper_command_words
}

proc repair_and_legalize {kind {parasitics placement}} {
  global clock_tree_built
  set clock_tree_built 1
  read_sdc_with_parasitics $::env(FLOW_SDC) $parasitics
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  # remove_buffers with no name strips every buffer, the clock tree too, so it is called
  # only with names.
  if {[info exists ::env(STRIP_PORT_HOLD)]} {
    set stripped [port_hold_buffers]
    puts "Port hold buffers removed: [llength $stripped] ($stripped)"
    if {[llength $stripped]} {
      remove_buffers {*}$stripped
      estimate_parasitics -$parasitics
    }
  }
  # A level with REPAIR_DESIGN_AFTER_CTS also repairs slew and capacitance where it repairs
  # both. scan_mode and scan_clk are lifted from their case analysis for that, since the
  # resizer leaves a constant net alone, and both run from one port buffer to the clock muxes
  # across the die (run T9: 446 ps on scan_mode, run T11: 499 ps on scan_clk at the adc mux).
  if {$kind eq "both" && [info exists ::env(REPAIR_DESIGN_AFTER_CTS)]} {
    foreach port {scan_mode scan_clk} {
      if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
      }
    }
    # A held clock cell can be the load of a data net (the clock gate's enable, a clock mux's
    # select), and the resizer stops where it would buffer ahead of one (RSZ-3006 on eq_phase,
    # run T10). The held cells are released for this repair, which leaves clock nets alone.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    # The flow's helper's command with a wire limit (REPAIR_WIRE_LIMIT, um) added. The
    # placement estimate takes a long bus wire at 0.17 fF/um, where the extraction found
    # 0.27 fF/um beside its neighbours on M7, so a BUFx2 driving 230 um to a lane pin passed
    # at 242 ps and came to 417 ps after routing (run T13, place10099 at SS).
    set command [helper_command repair_design_helper]
    append_env_var command REPAIR_WIRE_LIMIT -max_wire_length 1
    log_cmd {*}$command
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    read_sdc_with_parasitics $::env(FLOW_SDC) $parasitics
  }
  with_setup_critical_held {
    switch $kind {
      setup {repair_timing_helper -setup}
      hold {repair_timing_helper -hold}
      both {repair_timing_helper}
      default {error "repair: unknown kind $kind"}
    }
  }
  detailed_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
  check_placement -verbose
  global_connect
  if {[info exists ::env(SETUP_CRITICAL_OUT)]} {
    estimate_parasitics -$parasitics
    write_setup_critical_nets $::env(SETUP_CRITICAL_OUT) $::env(SETUP_CRITICAL_PS)
  }
}

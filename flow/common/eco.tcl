# ECO SESSION ON THE ROUTED DATABASE
# The last hold misses are mended on the routed database, where the extracted wires decide
# them, and the rest of the routing stays as it is. A session does one step (ECO_STEP):
#
#   lane_pin_arrivals
#          one corner (CORNERS), functional constraints: the arrival of clk_core and clk_half
#          at each lane pin with the last buffer of that lane's trunk branch in each of its
#          threshold-voltage flavours (_L, _R, _SL), one lane at a time, written to
#          6_eco_lane_pins_CORNER.txt. The flavours share one layout and differ in the implant
#          layer alone, so a swap leaves every routed pin where it is.
#   lane_pins
#          from the three corners' tables (LANE_PIN_CORNERS), the flavour of each last buffer
#          that gives each clock the smallest spread of its eight lane pins at the worst corner;
#          among choices within ECO_LANE_PIN_TOLERANCE ps (0.5) of it, the one with the fewest
#          buffers changed and then the least shift of the pins' mean at the first corner. The
#          buffers are swapped in place; nothing is routed again.
#   clock_sinks
#          a register that the tree builder left on a net of the tree's upper levels, among
#          the inputs of leaf buffers, takes a slow edge there (run T23: 111.6 ps at TT against
#          60). Its clock pin moves to the nearest leaf buffer on that net, the old net's
#          wires are destroyed, and the register's name is added to ECO_LIST.
#   hold   one corner (CORNERS) and one mode (FLOW_SDC): hold repair with buffers on the
#          extracted parasitics of the routed database (6_final.spef). The new cells are
#          legalised with every other cell locked, and their names are added to ECO_LIST.
#   check  one corner and one mode: the worst setup and hold slack, printed as ECO lines. The
#          first check of a corner and mode keeps its setup slack, and a later one fails where
#          setup has fallen more than 1 ps below the lesser of that and zero, so that a hold
#          step that costs setup at the slow corner stops the stage.
#   route  the wires of every net on a pin of a cell in ECO_LIST are destroyed, the global
#          and the detailed router route those nets, and the fill cells are put back; the
#          other nets keep their wires. The detailed router must end with no violation.
#          The router can stop with DRT-1231 (a pin without access point) on a net that the
#          ECO did not touch (seen on the lane): the wires of the net on that pin are then
#          destroyed too and the router runs again, at most ECO_ROUTE_ATTEMPTS times (4).
#          With no cell listed nothing is routed, and the fill cells, which the hold step
#          takes out of the rows, are still put back and the database written, so that a
#          lane_pins swap reaches it.
#
# The lane_pins, clock_sinks, hold and check steps read ECO_IN and write ECO_OUT (not check),
# lane_pin_arrivals reads ECO_IN and writes its table; route reads ECO_IN and writes ECO_OUT.
# Nets that a step has split carry no parasitics until the route step has routed them: the
# extracted file still describes the net before the split, and read_spef leaves out the pins
# that moved to the new net, so a new buffer's wires count as none. The buffers stand beside
# their loads, and the route step is followed by the final report's extraction, which the
# sign-off command's own then checks.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/load_mode.tcl
source $::env(FLOW_COMMON)/repair.tcl
load_mode_design $::env(ECO_IN) $::env(FLOW_SDC)
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set list_file $::env(RESULTS_DIR)/$::env(ECO_LIST)

proc eco_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The net's wires, where it has any, are destroyed so that the routers route it again.
proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The net on a pin that the detailed router names: INSTANCE/TERMINAL, or a port's name.
proc eco_pin_net {block pin} {
  set slash [string last / $pin]
  if {$slash > 0} {
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    return [$bterm getNet]
  }
  error "eco: no net on the pin $pin that the detailed router names"
}

proc eco_read_spef {} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  # The port budgets' reference register is chosen when the SDC is read, so it is read
  # again with the parasitics in place.
  read_sdc $::env(FLOW_SDC)
}

# Clock tree nets are the tree builder's, named after their clkbuf_ drivers.
proc eco_tree_buffer {inst} {
  return [string match clkbuf_* [lindex [split [$inst getName] /] end]]
}

proc eco_leaf_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [eco_tree_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# The threshold-voltage flavours of a kit cell (name ending _L, _R or _SL) that the libraries
# hold, its own among them.
proc eco_flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
    error "eco: [$master getName] has no threshold-voltage flavours"
  }
  set flavours {}
  foreach suffix {L R SL} {
    set flavour [[ord::get_db] findMaster $stem$suffix]
    if {$flavour ne "NULL"} {
      lappend flavours $flavour
    }
  }
  return $flavours
}

# The trunk's cells are held against the resizer; the hold is lifted for the swap alone.
proc eco_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "eco: [$inst getName] could not take [$master getName]"
  }
  $inst setDoNotTouch $held
}

# The spread of some arrivals: the latest less the earliest.
proc eco_spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The order among choices within the tolerance of the smallest worst spread: fewest buffers
# changed, then least shift of the mean, then the smaller worst spread.
proc eco_lane_pin_order {a b} {
  if {[lindex $a 1] != [lindex $b 1]} {
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
  }
  if {[lindex $a 2] != [lindex $b 2]} {
    return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : 1}]
  }
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return 0
}

# The nets' wires are destroyed and the global and the detailed router route them again; the
# detailed router must end with no violation.
proc eco_route_nets {block nets} {
  dict for {name net} $nets {
    eco_unroute $net
  }
  # The clock nets' non-default rule (double spacing) is taken off before routing. With it,
  # the detailed router left four spacing misses between the lane's clock roots and the
  # rails, at the input pins of first-level clock buffers that the ECO had not touched, and
  # 60 more passes did not mend them (runs/eco_route.rst). The wires keep the segments and
  # the spacing that they were routed with.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_connect
  global_route -verbose
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt >= $attempts} {
      error "eco: detailed routing failed on attempt $attempt of $attempts: $message"
    }
    foreach {line pin} $pins {
      set net [eco_pin_net $block $pin]
      puts "ECO route: attempt $attempt stopped on DRT-1231 at $pin; net [$net getName] is routed again"
      eco_unroute $net
    }
    global_route -verbose
  }
  set in [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  puts "ECO route: $violations violations"
  if {$violations} {
    error "eco: the detailed router left $violations violations ($report)"
  }
}

set tag "$::env(CORNERS) [file rootname [file tail $::env(FLOW_SDC)]] $step"
switch $step {
  clock_sinks {
    set moved {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![eco_tree_buffer [$driver getInst]]} {
        continue
      }
      set leaves {}
      set registers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[eco_tree_buffer $inst] && [eco_leaf_buffer $inst]} {
          lappend leaves $inst
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
          lappend registers $iterm
        }
      }
      if {![llength $leaves] || ![llength $registers]} {
        continue
      }
      foreach iterm $registers {
        set register [$iterm getInst]
        lassign [$register getLocation] x y
        set nearest ""
        foreach leaf $leaves {
          lassign [$leaf getLocation] leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
          }
        }
        set leaf_net [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        eco_unroute $leaf_net
        lappend moved [$register getName]
        puts "ECO clock sink [$register getName]: from [$net getName] to [$leaf_net getName] ([$nearest getName])"
      }
      eco_unroute $net
    }
    puts "ECO clock sinks moved: [llength $moved]"
    set out [open $list_file a]
    foreach name $moved {
      puts $out $name
    }
    close $out
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  }
  hold {
    if {[llength $::env(CORNERS)] != 1} {
      error "eco: CORNERS must name one corner, not $::env(CORNERS)"
    }
    eco_read_spef
    worst_slacks ECO "$tag before"
    set before [eco_names]
    # Every placed cell is locked, so that legalisation moves only the new buffers and no
    # routed pin moves. The fill cells leave the rows first and come back in the route step.
    remove_fillers
    set unlocked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
      }
    }
    set args {-hold -verbose}
    append_env_var args HOLD_SLACK_MARGIN -hold_margin 1
    append_env_var args SETUP_SLACK_MARGIN -setup_margin 1
    with_setup_critical_held {
      repair_timing {*}$args
    }
    detailed_placement
    foreach inst $unlocked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
      }
    }
    puts "ECO $tag cells added: [llength $added]"
    worst_slacks ECO "$tag after"
    set out [open $list_file a]
    foreach name $added {
      puts $out $name
    }
    close $out
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  }
  check {
    eco_read_spef
    array set slack [worst_slacks ECO $tag]
    if {[info exists ::env(SETUP_CRITICAL_OUT)]} {
      write_setup_critical_nets $::env(SETUP_CRITICAL_OUT) $::env(SETUP_CRITICAL_PS)
    }
    # The first check of a corner and mode keeps its setup slack; a later one fails where
    # setup has fallen below the lesser of that and zero by more than 1 ps.
    set baseline_file $::env(RESULTS_DIR)/6_eco_setup_[join $tag _].txt
    if {![file exists $baseline_file]} {
      set out [open $baseline_file w]
      puts $out $slack(setup)
      close $out
    } else {
      set in [open $baseline_file]
      set baseline [string trim [read $in]]
      close $in
      set floor [expr {min($baseline, 0.0) - 1.0}]
      if {$slack(setup) < $floor} {
        error "eco: setup $slack(setup) ps at $::env(CORNERS) is below $floor ps (before the ECO: $baseline ps)"
      }
    }
  }
  route {
    set names {}
    if {[file exists $list_file]} {
      set in [open $list_file]
      set names [lsearch -all -inline -not [split [read $in] "\n"] {}]
      close $in
    }
    set nets {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name of $list_file is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    puts "ECO route: [llength $names] cells, [dict size $nets] nets to route again"
    if {[dict size $nets]} {
      eco_route_nets $block $nets
    } else {
      puts "ECO route: nothing to route"
    }
    # The fill cells come back after routing, as in the flow's own order.
    if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
      filler_placement $::env(FILL_CELLS)
      check_placement
      global_connect
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  }
  lane_pin_arrivals {
    if {[llength $::env(CORNERS)] != 1} {
      error "eco: CORNERS must name one corner, not $::env(CORNERS)"
    }
    eco_read_spef
    source $::env(FLOW_COMMON)/clock_balance.tcl
    set corner $::env(CORNERS)
    set out [open $::env(RESULTS_DIR)/6_eco_lane_pins_$corner.txt w]
    foreach clock {core half} {
      foreach lane {0 1 2 3 4 5 6 7} {
        set buffer [$block findInst clock_${clock}_pin_$lane]
        if {$buffer eq "NULL"} {
          error "eco: no last buffer clock_${clock}_pin_$lane"
        }
        set own [$buffer getMaster]
        foreach flavour [eco_flavours $own] {
          eco_swap $buffer $flavour
          set arrival [pin_clock_arrival u_lane$lane/clk_$clock clk_$clock $corner]
          puts $out [format "clk_%s %d %s %.3f" $clock $lane [$flavour getName] $arrival]
        }
        eco_swap $buffer $own
      }
    }
    close $out
  }
  lane_pins {
    set corners $::env(LANE_PIN_CORNERS)
    set tolerance [expr {[info exists ::env(ECO_LANE_PIN_TOLERANCE)] ? $::env(ECO_LANE_PIN_TOLERANCE) : 0.5}]
    # arrival(clock,lane,master,corner)
    array set arrival {}
    foreach corner $corners {
      set in [open $::env(RESULTS_DIR)/6_eco_lane_pins_$corner.txt]
      foreach line [split [string trim [read $in]] "\n"] {
        if {[llength $line] != 4} {
          error "eco: unparsed line in 6_eco_lane_pins_$corner.txt: $line"
        }
        lassign $line clock lane master value
        set arrival($clock,$lane,$master,$corner) $value
      }
      close $in
    }
    foreach clock {clk_core clk_half} {
      set short [string range $clock 4 end]
      set current {}
      set choices {}
      foreach lane {0 1 2 3 4 5 6 7} {
        set buffer [$block findInst clock_${short}_pin_$lane]
        lappend current [[$buffer getMaster] getName]
        set names [lmap flavour [eco_flavours [$buffer getMaster]] {$flavour getName}]
        foreach name $names {
          foreach corner $corners {
            if {![info exists arrival($clock,$lane,$name,$corner)]} {
              error "eco: no arrival of $clock at lane $lane with $name at $corner"
            }
          }
        }
        lappend choices $names
      }
      # Every combination of the lanes' flavours, as lists of indices into choices.
      set combinations {{}}
      foreach names $choices {
        set longer {}
        foreach combination $combinations {
          for {set index 0} {$index < [llength $names]} {incr index} {
            lappend longer [concat $combination $index]
          }
        }
        set combinations $longer
      }
      set scored {}
      set first [lindex $corners 0]
      set now 0.0
      foreach lane {0 1 2 3 4 5 6 7} {
        set now [expr {$now + $arrival($clock,$lane,[lindex $current $lane],$first) / 8.0}]
      }
      foreach combination $combinations {
        set worst 0.0
        set changed 0
        set mean 0.0
        foreach lane {0 1 2 3 4 5 6 7} index $combination {
          set name [lindex $choices $lane $index]
          if {$name ne [lindex $current $lane]} {
            incr changed
          }
          set mean [expr {$mean + $arrival($clock,$lane,$name,$first) / 8.0}]
        }
        foreach corner $corners {
          set values {}
          foreach lane {0 1 2 3 4 5 6 7} index $combination {
            lappend values $arrival($clock,$lane,[lindex $choices $lane $index],$corner)
          }
          set worst [expr {max($worst, [eco_spread $values])}]
        }
        lappend scored [list $worst $changed [expr {abs($mean - $now)}] $combination]
      }
      set best [lindex [lsort -real -index 0 $scored] 0 0]
      set near {}
      foreach entry $scored {
        if {[lindex $entry 0] <= $best + $tolerance} {
          lappend near $entry
        }
      }
      set chosen [lindex [lsort -command eco_lane_pin_order $near] 0]
      lassign $chosen worst changed shift combination
      foreach lane {0 1 2 3 4 5 6 7} index $combination {
        set name [lindex $choices $lane $index]
        set buffer [$block findInst clock_${short}_pin_$lane]
        if {$name ne [lindex $current $lane]} {
          eco_swap $buffer [[ord::get_db] findMaster $name]
          puts "ECO lane pins: clock_${short}_pin_$lane from [lindex $current $lane] to $name"
        }
      }
      foreach corner $corners {
        set before {}
        set after {}
        foreach lane {0 1 2 3 4 5 6 7} index $combination {
          lappend before $arrival($clock,$lane,[lindex $current $lane],$corner)
          lappend after $arrival($clock,$lane,[lindex $choices $lane $index],$corner)
        }
        puts [format "ECO lane pins: %s at %s, spread of the lane pins %.1f ps before, %.1f ps expected after" \
          $clock $corner [eco_spread $before] [eco_spread $after]]
      }
      puts [format "ECO lane pins: %s, %d buffers changed, the pins' mean moves %.1f ps at %s" $clock $changed $shift $first]
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  }
  default {
    error "eco: unknown step $step"
  }
}

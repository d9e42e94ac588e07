# CLOCK BALANCE
# Procedures that the levels' balance hooks share. Arrivals are the midpoint of the early and
# late clock arrival at one corner, in ps, as the port budgets count them.
source /opt/signoff/sdc.tcl

proc pin_clock_arrival {pin_name clock corner} {
  # The query brings the arrivals up to date after the last edit.
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "clock balance: no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "clock balance: no $clock arrival at $pin_name at $corner"
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# The SDC's driving cell at a clock port adds a delay that depends on the port's load, which
# the parent's tree does not have. Insertion is counted from the port, without it.
proc mean_insertion {clock corner} {
  return [expr {[mean_clock_arrival $clock $corner] - [pin_clock_arrival $clock $clock $corner]}]
}

# Views to hand on are written from the SDC without its driving cells.
proc read_sdc_without_driving_cell {sdc_name view_name} {
  set source [open $sdc_name]
  set view [open $view_name w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $view $line
    }
  }
  close $source
  close $view
  read_sdc $view_name
}

proc mean_pin_arrival {pin_names clock corner} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [pin_clock_arrival $name $clock $corner]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# The sinks of a tap's net, through the buffers, inverters and clock gates of its tree.
proc tap_pins {net_name} {
  set pins {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pins {*}[tap_pins [[$pin getNet] getName]]
        }
      }
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# A mean is taken over about size of the sinks, evenly spread through their list, which
# keeps the balance rounds short and the mean within a few ps.
proc sample {pins size} {
  set stride [expr {max(1, [llength $pins] / $size)}]
  set taken {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    lappend taken [lindex $pins $index]
  }
  return $taken
}

# One buffer behind the driver of net, which takes over every load of the net.
proc insert_root_buffer {net_name master_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  while {[$block findInst ${net_name}_delay$count] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $master ${net_name}_delay$count]
  lappend ::clock_pad_buffers [$buffer getName]
  set load_net [odb::dbNet_create $block ${net_name}_delay${count}_y]
  $load_net setSigType CLOCK

  # The buffer stands where the net is driven, at a port or at the driving pin.
  set location {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      set location [list $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set location [list $x $y]
      }
    } else {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  return $load_net
}

# Takes out a buffer that insert_root_buffer put behind the driver of net: its loads go back
# to net, and the buffer and its output net are destroyed.
proc remove_root_buffer {net_name buffer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set buffer [$block findInst $buffer_name]
  set load_net [[$buffer findITerm Y] getNet]
  foreach iterm [$load_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $load_net
  set ::clock_pad_buffers [lsearch -all -inline -not -exact $::clock_pad_buffers $buffer_name]
}

# The delay that one more pad cell adds in a chain behind the driver of net, in ps, at the
# session's corner: two buffers go in, measure (a command that gives an arrival in ps) is
# taken after each, and both come out again. The second's delay is the step, since the first
# also takes the net's load off its driver and can even speed the root up (-3.2 ps on the
# lane's clk_half port). The pads' first step comes from it, in place of a figure for the cell
# (until run T21, 25 ps at SS, where the pads measured 14.5 to 15.1 ps).
proc pad_step {net_name master_name measure} {
  set pads {}
  set arrivals {}
  foreach pad {0 1} {
    insert_root_buffer $net_name $master_name
    lappend pads [lindex $::clock_pad_buffers end]
    estimate_parasitics -placement
    lappend arrivals [{*}$measure]
  }
  foreach pad [lreverse $pads] {
    remove_root_buffer $net_name $pad
  }
  estimate_parasitics -placement
  set step [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
  puts [format "Clock balance: a %s pad adds %.1f ps in a chain on %s" $master_name $step $net_name]
  if {$step < 1.0} {
    error [format "clock balance: a %s pad adds %.1f ps in a chain on %s" $master_name $step $net_name]
  }
  return $step
}

# The same for many roots at once, in rounds: each round first measures every root, so that
# the timing is updated once a round, then gives each root that is early by more than half
# its step the buffers that its shortfall needs. The first round assumes first_step ps a
# buffer and rounds down, after which each root's own step is known; a root left short by
# under one first step gets its buffer in the second round. Returns the buffers added.
proc pad_clock_roots {entries master_name first_step} {
  set added 0
  set count [dict create]
  set step [dict create]
  set before [dict create]
  foreach entry $entries {
    dict set count [lindex $entry 0] 0
    dict set step [lindex $entry 0] $first_step
  }
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [dict create]
    foreach entry $entries {
      lassign $entry net_name measure target
      dict set arrivals $net_name [{*}$measure]
    }
    set inserted 0
    foreach entry $entries {
      lassign $entry net_name measure target
      set arrival [dict get $arrivals $net_name]
      if {[dict get $count $net_name] > 0} {
        set gained [expr {$arrival - [dict get $before $net_name]}]
        dict set step $net_name [expr {max(1.0, $gained / [dict get $count $net_name])}]
      }
      dict set before $net_name $arrival
      set shortfall [expr {($target - $arrival) / [dict get $step $net_name]}]
      set buffers [expr {int(floor($round == 0 ? $shortfall : $shortfall + 0.5))}]
      dict set count $net_name [expr {max(0, $buffers)}]
      for {set buffer 0} {$buffer < $buffers} {incr buffer} {
        insert_root_buffer $net_name $master_name
        incr inserted
      }
    }
    if {$inserted == 0 && $round > 0} {
      break
    }
    incr added $inserted
    estimate_parasitics -placement
  }
  foreach entry $entries {
    lassign $entry net_name measure target
    puts [format "Clock balance: %s arrival %.1f ps, target %.1f ps" $net_name [{*}$measure] $target]
  }
  return $added
}

# Buffers behind the driver of net until measure, a command that gives an arrival in ps,
# reaches target within half a buffer's delay. Where the root is short of its target, the
# pad cell's step in a chain is first measured in place (pad_step), so a shortfall under half
# of it gets no buffer. After the first buffer the rest of the estimate goes in at once, and
# single buffers finish the approach, because every measurement updates the whole timing
# graph; the step is the larger of the measured one and the last gain per buffer. Returns the
# buffers added.
proc pad_clock_root {net_name master_name measure target} {
  set added 0
  set arrival [{*}$measure]
  set step 0.0
  if {$arrival < $target} {
    set step [pad_step $net_name $master_name $measure]
  }
  while {$arrival < $target - $step / 2} {
    if {$added >= 60} {
      error "clock balance: $net_name still at $arrival ps after $added buffers, target $target ps"
    }
    set count 1
    if {$added == 1 && $step > 0} {
      set count [expr {max(1, int(($target - $arrival) / $step))}]
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_root_buffer $net_name $master_name
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [{*}$measure]
    incr added $count
    # A strong first buffer can even speed the root up, by sharpening a slow edge.
    set step [expr {max($step, ($arrival - $before) / $count)}]
  }
  puts [format "Clock balance: %s %d buffers, arrival %.1f ps, target %.1f ps" \
    $net_name $added $arrival $target]
  return $added
}

# A held clock structure is padded in three places at the top: the trunks' offset, the scan
# entry and the taps. Each releases its cells and nets from the resizer, runs its pads
# (script, in the caller's scope), and holds them again together with the pads and the pads'
# nets. Returns the pads and their nets, as two lists.
proc pad_released {cells nets script} {
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  set ::clock_pad_buffers {}
  uplevel 1 $script
  set block [ord::get_db_block]
  set pads $::clock_pad_buffers
  set pad_nets [lmap name $pads {[[[$block findInst $name] findITerm Y] getNet] getName}]
  global_connect
  set_dont_touch [get_cells [concat $cells $pads]]
  set_dont_touch [get_nets [concat $nets $pad_nets]]
  estimate_parasitics -placement
  return [list $pads $pad_nets]
}

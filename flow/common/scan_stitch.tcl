# SCAN CHAINS
# The scan flops are grouped by clock, the largest group first, and ordered inside each
# group in serpentine bands of 2.7 um from north to south. The joined list is cut into one
# chain per scan_out port, of equal length. Where a chain changes clock, a lockup latch on
# the clock net of the flop before it holds the data for half a period; where it changes
# only branch between flops on opposite edges it needs none (see lockup_master). Chains end
# on the scan_out ports.
#
# A chain starts on its scan_in port, unless the caller has set ::scan_heads: then chain k
# starts on the net in entry k ({net clock_net}), launched on a rising edge of clock_net,
# behind a lockup latch on clock_net where that is not empty. The top uses this to run each
# chain through a lane first, whose flops are all SDFH.
#
# Where the caller has a proc scan_branch {inst}, which names the clock tree branch that a
# flop will hang on, the flops are instead ranked by height and cut into one band per chain.
# Each band is grouped by clock and branch, every group ends towards the chain's scan_out
# port, and a lockup latch also stands where a chain changes branch. The top uses this so
# that each chain runs beside its own lane and ends next to its port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]
set die_top [[$block getDieArea] yMax]

set scan_ins {}
set scan_outs {}
foreach port [get_ports {scan_in* scan_out*}] {
  lappend [expr {[string match scan_in* [get_name $port]] ? "scan_ins" : "scan_outs"}] [get_name $port]
}
set scan_ins [lsort -dictionary $scan_ins]
set scan_outs [lsort -dictionary $scan_outs]
if {[llength $scan_ins] == 0 || [llength $scan_ins] != [llength $scan_outs]} {
  error "scan: [llength $scan_ins] scan_in and [llength $scan_outs] scan_out ports"
}
if {[info exists ::scan_heads]} {
  set heads $::scan_heads
  if {[llength $heads] != [llength $scan_outs]} {
    error "scan: [llength $heads] chain heads for [llength $scan_outs] scan_out ports"
  }
} else {
  set heads {}
  foreach port $scan_ins {
    lappend heads [list [[$block findBTerm $port] getNet] ""]
  }
}

# Flops by clock
# A master clock also reaches the flops of its generated clocks, so generated clocks claim
# their flops first and each flop joins one group.
set groups {}
set claimed [dict create]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [list [expr {[$clock is_generated] ? 0 : 1}] $clock]
}
foreach entry [lsort -integer -index 0 $clocks] {
  set clock [lindex $entry 1]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $claimed $inst]} {
      continue
    }
    dict set claimed $inst 1
    lassign [$inst getLocation] x y
    set row [expr {($die_top - $y) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  if {[llength $flops] == 0} {
    continue
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    lappend ordered [list [lindex $entry 2] [get_name $clock]]
  }
  lappend groups [list [llength $ordered] [get_name $clock] $ordered]
}
# Each later group starts at the end nearer to where the list stands.
proc flop_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set claimed_count [dict size $claimed]
if {$claimed_count != $scan_count} {
  error "scan: $scan_count scan flops, $claimed_count of them on one clock"
}
set chain_count [llength $scan_ins]

# Every sync_q bit of a two-stage synchronizer is a first stage. The database keeps the
# brackets of a bit escaped (sync_q\[0\]).
proc sync_first_stage {inst} {
  return [regexp {(^|/)sync_q\\?\[\d+\\?\]} [$inst getName]]
}

if {[llength [info procs scan_branch]] == 0} {
  set flops {}
  foreach group [lsort -integer -decreasing -index 0 [lsort -index 1 $groups]] {
    set members [lindex $group 2]
    if {[llength $flops]} {
      set here [lindex $flops end 0]
      if {[flop_distance $here [lindex $members end 0]] < [flop_distance $here [lindex $members 0 0]]} {
        set members [lreverse $members]
      }
    }
    lappend flops {*}$members
  }
  set total [llength $flops]

  # A synchronizer's first stage that would end the last chain starts the first one instead.
  while {[sync_first_stage [lindex $flops end 0]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }

  # No chain ends on a synchronizer's first stage, whose output must feed only its second.
  set chains {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    while {$last > $first && [sync_first_stage [lindex $flops $last 0]]} {
      incr last -1
    }
    lappend chains [lrange $flops $first $last]
    set first [expr {$last + 1}]
  }
} else {
  # Bands by height, one per chain, north first like the ports.
  set ranked {}
  foreach group $groups {
    foreach entry [lindex $group 2] {
      lassign $entry inst clock
      lassign [$inst getLocation] x y
      lappend ranked [list $y $x $inst $clock]
    }
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]]
  set total [llength $ranked]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [lrange $ranked [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    lassign [[$block findBTerm [lindex $scan_outs $chain]] getFirstPinLocation] found port_x port_y

    # Groups by clock and branch, the group nearest the port last. Where the caller names
    # ::scan_last_clock, the clock that times the scan_out port in the functional mode, that
    # clock's groups come last.
    set members [dict create]
    foreach entry $slice {
      lassign $entry y x inst clock
      dict lappend members [list $clock [scan_branch $inst]] [list $inst $clock]
    }
    set keyed {}
    dict for {key group} $members {
      set sum 0
      foreach entry $group {
        lassign [[lindex $entry 0] getLocation] x y
        set sum [expr {$sum + abs($x - $port_x) + abs($y - $port_y)}]
      }
      set last [expr {[info exists ::scan_last_clock] && [lindex $key 0] eq $::scan_last_clock}]
      lappend keyed [list [expr {$sum / [llength $group]}] $group $last]
    }
    set ordered {}
    foreach entry [lsort -integer -index 2 [lsort -real -decreasing -index 0 $keyed]] {
      # Rows run from the one farthest from the port to the nearest, and the last row ends
      # at its west end, where the port is.
      set rows [dict create]
      foreach member [lindex $entry 1] {
        lassign [[lindex $member 0] getLocation] x y
        dict lappend rows [expr {abs($y - $port_y) / $band}] [list $x $member]
      }
      set row_keys [lsort -integer -decreasing [dict keys $rows]]
      set direction [expr {[llength $row_keys] % 2 ? "-decreasing" : "-increasing"}]
      foreach row $row_keys {
        foreach item [lsort -integer $direction -index 0 [dict get $rows $row]] {
          lappend ordered [lindex $item 1]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
      }
    }
    # No chain ends on a synchronizer's first stage, whose output must feed only its second,
    # and none leaves one for a lockup latch at a change of clock or branch. The flop before
    # such a stage, or before a run of them, moves behind it.
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      lassign [lindex $ordered $index] inst clock
      if {![sync_first_stage $inst]} {
        continue
      }
      set last [expr {$index == [llength $ordered] - 1}]
      if {!$last} {
        lassign [lindex $ordered [expr {$index + 1}]] next_inst next_clock
        set last [expr {$clock ne $next_clock || [scan_branch $inst] ne [scan_branch $next_inst]}]
      }
      if {$last} {
        set before [expr {$index - 1}]
        while {$before > 0 && [sync_first_stage [lindex $ordered $before 0]]} {
          incr before -1
        }
        set ordered [linsert [lreplace $ordered $before $before] $index [lindex $ordered $before]]
      }
    }
    lappend chains $ordered
  }
}

# The QN net of a flop, made if the flop drives nothing.
proc flop_output {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# The edge on which a scan flop launches and captures. SDFL flops work on the falling one.
proc flop_edge {inst} {
  return [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
}

# The lockup latch between a flop launching on one edge and a flop capturing on another, or
# none. Between opposite edges the capture comes half a period after the launch, which is
# hold margin enough, and a latch open on the capture edge would hold nothing. Where such a
# hop also changes clock, a latch that opens on the launch edge still stands, so that the
# path starts on a lockup latch, which the functional constraints bound by one period and
# free from hold. Between two falling-edge flops the latch must be open while the clock is
# high.
proc lockup_master {launch capture {crossing 0}} {
  if {$launch ne $capture} {
    if {!$crossing} {
      return ""
    }
    return [expr {$launch eq "rise" ? "DHLx1_ASAP7_75t_L" : "DLLx1_ASAP7_75t_L"}]
  }
  return [expr {$launch eq "rise" ? "DLLx1_ASAP7_75t_L" : "DHLx1_ASAP7_75t_L"}]
}

# A lockup latch at (x, y) on clock_net, from data_net. Returns its output net.
proc add_lockup {block master_name name x y data_net clock_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no master $master_name for $name"
  }
  set latch [odb::dbInst_create $block $master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

proc flop_branch {inst} {
  if {[llength [info procs scan_branch]] == 0} {
    return ""
  }
  return [scan_branch $inst]
}

# Chains
# The order goes to the reports for the shift simulation. Every scan flop inverts, since
# SDFH and SDFL have only QN, and a lockup latch does not.
set lockups 0
set lockup_types [dict create]
set unlatched 0
set order [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $order "# chain position cell clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $heads $chain] data_net head_clock
  set previous ""
  set position 0

  # Lockup latch behind a chain that arrives from another tree. It stands beside the pin
  # that drives the head net.
  if {$head_clock ne ""} {
    set master [lockup_master rise [flop_edge [lindex $chains $chain 0 0]] 1]
    set driver [lindex [$data_net getITerms] 0]
    lassign [[$driver getInst] getLocation] x y
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
          set x $pin_x
          set y $pin_y
        }
      }
    }
    set name scan_lockup_${chain}_$lockups
    set data_net [add_lockup $block $master $name $x $y $data_net $head_clock]
    puts $order "$chain $position $name head"
    incr position
    incr lockups
    dict incr lockup_types $master
  }
  foreach entry [lindex $chains $chain] {
    lassign $entry inst clock
    if {$previous ne ""} {
      lassign $previous previous_inst previous_clock
      set data_net [flop_output $block $previous_inst]
      set master ""
      if {$clock ne $previous_clock || [flop_branch $inst] ne [flop_branch $previous_inst]} {
        set master [lockup_master [flop_edge $previous_inst] [flop_edge $inst] [expr {$clock ne $previous_clock}]]
        incr unlatched [expr {$master eq ""}]
      }
      if {$master ne ""} {
        set name scan_lockup_${chain}_$lockups
        set data_net [add_lockup $block $master $name {*}[$previous_inst getLocation] \
          $data_net [[$previous_inst findITerm CLK] getNet]]
        puts $order "$chain $position $name $previous_clock"
        incr position
        incr lockups
        dict incr lockup_types $master
      }
    }
    [$inst findITerm SI] connect $data_net
    puts $order "$chain $position [$inst getName] $clock"
    incr position
    set previous $entry
  }

  # The last QN takes over scan_out. What drove the port before, the RTL's tie or a port
  # buffer that timing-driven placement added, is removed with its net once it drives
  # nothing, back to the first net that still has a load.
  set port [$block findBTerm [lindex $scan_outs $chain]]
  set old_net [$port getNet]
  set last_net [flop_output $block [lindex $previous 0]]
  $port disconnect
  $port connect $last_net
  set net $old_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "scan: [$inst getName] ($master) drove [lindex $scan_outs $chain] and is left driving nothing"
    }
    set input_net NULL
    if {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
    }
    puts "Scan chain $chain: removed [$inst getName], which drove [lindex $scan_outs $chain]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
  puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}
close $order
puts "Scan chains: $chain_count, $total flops, $lockups lockup latches ($lockup_types)"
puts "Scan chains: $unlatched changes of branch between opposite edges, without a lockup latch"

# The functional constraints bound every lockup latch's path by one core period and give it
# no hold check, because each drives exactly one SI pin. Hold the stitch to that.
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  if {$loads ne "SI" || [llength [[[$inst findITerm Q] getNet] getBTerms]] > 0} {
    error "scan: [$inst getName] drives [llength $loads] pins ($loads), not one SI"
  }
}

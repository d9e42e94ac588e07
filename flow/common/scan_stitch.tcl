# SCAN CHAINS
# The scan flops are grouped by clock, the largest group first, and ordered inside each
# group in serpentine bands of 2.7 um from north to south. The joined list is cut into one
# chain per scan_in port, of equal length. Where a chain changes clock, a lockup latch
# (DLLx1, open while its clock is low) on the clock net of the flop before it holds the
# data for half a period. Chains end on the scan_out ports, which the RTL ties low.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]
set die_top [[$block getDieArea] yMax]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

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

# Flops by clock
set groups {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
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

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set total [llength $flops]
if {$total != $scan_count} {
  error "scan: $scan_count scan flops, $total of them on one clock"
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

# Chains
# The order goes to the reports for the shift simulation. Every scan flop inverts, since
# SDFH has only QN, and a lockup latch does not.
set chain_count [llength $scan_ins]
set lockups 0
set order [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $order "# chain position cell clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  set data_net [[$block findBTerm [lindex $scan_ins $chain]] getNet]
  set previous ""
  set position 0
  foreach entry [lrange $flops $first $last] {
    lassign $entry inst clock
    if {$previous ne ""} {
      lassign $previous previous_inst previous_clock
      set data_net [flop_output $block $previous_inst]
      if {$clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $data_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set data_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $data_net
        puts $order "$chain $position [$latch getName] $previous_clock"
        incr position
        incr lockups
      }
    }
    [$inst findITerm SI] connect $data_net
    puts $order "$chain $position [$inst getName] $clock"
    incr position
    set previous $entry
  }

  # The last QN replaces the RTL's tie on scan_out.
  set port [$block findBTerm [lindex $scan_outs $chain]]
  set tie_net [$port getNet]
  set last_net [flop_output $block [lindex $previous 0]]
  $port disconnect
  $port connect $last_net
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
close $order
puts "Scan chains: $chain_count, $total flops, $lockups lockup latches"

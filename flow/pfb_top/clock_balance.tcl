# TREE CHECK
# The tree builder can clone a tap's root and then build only the original's tree, which left
# the ingest's flops on one net in an earlier run. Every sink given to a tap must be reached
# again through buffers and inverters alone.
proc tree_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $output ne ""} {
      incr count [tree_sinks $output]
    } elseif {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
dict for {name given} $::clock_tap_sinks {
  set reached [tree_sinks [$block findNet $name]]
  if {$reached != $given} {
    error "tree check: $name reaches $reached of its $given sinks"
  }
}
puts "Tree check: every tap reaches all of its sinks"

# EAST TAPS
# The tree builder moves each tap's buffer to its sinks, which puts an east-strip tap 130 um
# east of its leaf, across its lane. No layer above a lane runs east and west (M7 is
# vertical), so the leaf's wire to it goes round through a gap between two lanes, 255 um
# where the placement estimate takes 178 um: on global-route parasitics the clk_half east
# taps came 62 ps later at FF than on the estimate that the balance uses, and their flops
# missed shift hold by 43 ps (run T14's first try). Each east tap goes back west of the
# lanes, into the gap nearest its lane pin, so that the wire from it to its tree runs east
# through that gap and then along the strip: a path as short as the estimate's.
# The lanes' boxes and west edge are the clock structure's own (clock_regions.tcl,
# clock_trunk.tcl).
set dbu [$block getDbUnitsPerMicron]
set gaps {}
foreach upper [lrange $::lane_boxes 0 end-1] lower [lrange $::lane_boxes 1 end] {
  lappend gaps [expr {([lindex $lower 2] + [lindex $upper 1]) / 2}]
}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(core|half)_east_(\d+)$} [$inst getName] -> clock lane]} {
    continue
  }
  lassign [[[$block findInst u_lane$lane] findITerm clk_$clock] getAvgXY] found pin_x pin_y
  set gap [lindex [lsort -real -index 0 [lmap gap $gaps {list [expr {abs($gap - $pin_y)}] $gap}]] 0 1]
  $inst setLocation [expr {round(($::lane_west - 3.5) * $dbu)}] $gap
  puts [format "East tap: %s to the gap at %.1f um, its lane pin at %.1f um" [$inst getName] \
    [expr {double($gap) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
estimate_parasitics -placement

# TAP BALANCE
# Arrivals at the stage's corner, in ps. Each tap's flops go to the lanes' mean flop arrival
# (pin arrival plus the lane's insertion from its views), and each SRAM tap leads that by
# 25 ps, inside the 35 ps that the domain skew allows. A tap's root is padded behind its
# buffer. With two corners loaded, clk_half's latency up to the divider mixes them, but it
# does so for the lane pins and the taps alike, so each tap still meets its own clock's lanes.
# The offset between the two trunks is set later, in a session of the slow corner alone
# (trunk_offset.tcl).
set corner [lindex $::env(CORNERS) 0]
set pad_cell BUFx12f_ASAP7_75t_L
set sram_lead 25.0
source $::env(LANE_ABSTRACT_DIR)/pfb_lane_${corner}_insertion.tcl

set lane_pins(core) {}
set lane_pins(half) {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend lane_pins(core) u_lane$lane/clk_core
  lappend lane_pins(half) u_lane$lane/clk_half
}
foreach {clock clock_name} {core clk_core half clk_half} {
  set target($clock) [expr {[mean_pin_arrival $lane_pins($clock) $clock_name $corner] + $insertion($clock_name)}]
}
set target(sram) [expr {$target(core) - $sram_lead}]
set entries {}
dict for {name given} $::clock_tap_sinks {
  if {[regexp {^clock_(core|half)_(region|east|sram)_\d+_y$} $name -> clock kind]} {
    set key [expr {$kind eq "sram" ? "sram" : $clock}]
    lappend entries [list $name [list mean_pin_arrival [sample [tap_pins $name] 64] clk_$clock $corner] $target($key)]
  }
}
# The trunk is held against the resizer, and released while its roots are padded; the pads
# are part of the trunk from here on. The pad cell's delay is measured on the first tap's root.
set pad_step 0.0
lassign [pad_released $::trunk_insts $::trunk_nets {
  set pad_step [pad_step [lindex $entries 0 0] $pad_cell [lindex $entries 0 1]]
  pad_clock_roots $entries $pad_cell $pad_step
}] pads pad_nets
lappend ::trunk_insts {*}$pads
lappend ::trunk_nets {*}$pad_nets

# Pads only add delay, so an SRAM tap that comes later than its target stays late, and the
# SRAM's inputs then lose hold margin to the registers ahead of them. With the smallest clock
# gate in the skew-line wrapper the SRAM pins came 190 ps after their target at SS, and the
# balance went on without a word (study P2). A tap more than half a pad late stops the stage.
foreach entry $entries {
  lassign $entry name measure tap_target
  if {[string match clock_core_sram_* $name]} {
    set arrival [{*}$measure]
    if {$arrival > $tap_target + $pad_step / 2} {
      error [format "clock balance: %s arrives at %.1f ps, %.1f ps after its target" $name $arrival \
        [expr {$arrival - $tap_target}]]
    }
  }
}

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

# TAP BALANCE
# Arrivals at the stage's corner, in ps. Each tap's flops go to the lanes' mean flop arrival
# (pin arrival plus the lane's insertion from its views), and each SRAM tap leads that by
# 25 ps, inside the 35 ps that the domain skew allows. A tap's root is padded behind its
# buffer. With two corners loaded, clk_half's latency up to the divider mixes them, but it
# does so for the lane pins and the taps alike, so each tap still meets its own clock's lanes.
# The offset between the two trunks is set later, in a session of the slow corner alone
# (trunk_offset.tcl).
# The trunk is held against the resizer, and released here while its roots are padded.
set corner [lindex $::env(CORNERS) 0]
set pad_cell BUFx12f_ASAP7_75t_L
unset_dont_touch [get_cells $::trunk_insts]
unset_dont_touch [get_nets $::trunk_nets]
set ::clock_pad_buffers {}
set sram_lead 25.0
source $::env(LANE_ABSTRACT_DIR)/pfb_lane_${corner}_insertion.tcl

set lane_pins(core) {}
set lane_pins(half) {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend lane_pins(core) u_lane$lane/clk_core
  lappend lane_pins(half) u_lane$lane/clk_half
}
proc tap_pins {net_name} {
  set pins {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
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

# Each tap's mean is taken over at most 64 of its sinks, evenly spread through its tree,
# which keeps the rounds short and the mean within a few ps.
proc sample {pins size} {
  set stride [expr {max(1, [llength $pins] / $size)}]
  set taken {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    lappend taken [lindex $pins $index]
  }
  return $taken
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
pad_clock_roots $entries $pad_cell 25.0

# The pads are part of the trunk from here on.
foreach name $::clock_pad_buffers {
  lappend ::trunk_insts $name
  lappend ::trunk_nets [[[[$block findInst $name] findITerm Y] getNet] getName]
}
global_connect
set_dont_touch [get_cells $::trunk_insts]
set_dont_touch [get_nets $::trunk_nets]

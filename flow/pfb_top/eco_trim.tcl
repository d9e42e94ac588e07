# LANE PIN TRIM
# After routing, the lane pins of each trunk spread by up to 28 ps at SS (run T9), mostly from
# the routes of the last branches. Each pin's last buffer is tried in a few sizes on the
# extracted wires, and the sizes that bring the eight pins closest together are written out
# for the ECO route session, which applies them before its hold repair. Only the slow corner
# is loaded, so clk_half's latency up to the divider is that corner's own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/load_mode.tcl
load_mode_design $::env(ECO_ODB) $::env(FLOW_SDC)
extract_routed_parasitics $::env(OBJECTS_DIR)/eco_trim.spef
source $::env(FLOW_COMMON)/clock_balance.tcl

set corner $::env(CORNERS)
set block [ord::get_db_block]
set db [ord::get_db]
set sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2}

# The top's flops are balanced to the lanes' mean arrival, which a trim moves. It may move
# it by ECO_TRIM_SHIFT ps at most, either way.
set shift_limit $::env(ECO_TRIM_SHIFT)

# ARRIVAL OF EACH LANE PIN FOR EACH SIZE
set trims {}
foreach clock {core half} {
  set arrival [dict create]
  set original [dict create]
  foreach lane {0 1 2 3 4 5 6 7} {
    set buffer [$block findInst clock_${clock}_pin_$lane]
    if {$buffer eq "NULL"} {
      error "eco trim: no buffer clock_${clock}_pin_$lane"
    }
    set master [$buffer getMaster]
    dict set original $lane [$master getName]
    unset_dont_touch [get_cells [$buffer getName]]
    foreach size $sizes {
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
      dict set arrival $lane ${size}_ASAP7_75t_L \
        [pin_clock_arrival u_lane$lane/clk_$clock clk_$clock $corner]
    }
    $buffer swapMaster $master
    set_dont_touch [get_cells [$buffer getName]]
  }

  set built [lmap lane {0 1 2 3 4 5 6 7} {dict get $arrival $lane [dict get $original $lane]}]
  set built_mean [expr {[tcl::mathop::+ {*}$built] / 8.0}]

  # The window is the narrowest that holds one size of every pin and keeps the mean inside
  # its limits. Of windows within half a ps, the one with fewest changes wins, then the one
  # whose mean moves least.
  set best [list [expr {[tcl::mathfunc::max {*}$built] - [tcl::mathfunc::min {*}$built]}] 0 0.0 $original]
  foreach lane {0 1 2 3 4 5 6 7} {
    dict for {size floor} [dict get $arrival $lane] {
      set choice [dict create]
      set top $floor
      set total 0.0
      set changes 0
      foreach other {0 1 2 3 4 5 6 7} {
        set nearest {}
        dict for {other_size value} [dict get $arrival $other] {
          if {$value < $floor - 1e-6} {
            continue
          }
          if {$nearest eq "" || $value < [lindex $nearest 1] - 0.5 ||
              ($value < [lindex $nearest 1] + 0.5 && $other_size eq [dict get $original $other])} {
            set nearest [list $other_size $value]
          }
        }
        if {$nearest eq ""} {
          set top 1e9
          break
        }
        dict set choice $other [lindex $nearest 0]
        set top [expr {max($top, [lindex $nearest 1])}]
        set total [expr {$total + [lindex $nearest 1]}]
        incr changes [expr {[lindex $nearest 0] ne [dict get $original $other]}]
      }
      set spread [expr {$top - $floor}]
      set shift [expr {$total / 8.0 - $built_mean}]
      if {abs($shift) > $shift_limit} {
        continue
      }
      lassign $best best_spread best_changes best_shift
      if {$spread < $best_spread - 0.5 || ($spread < $best_spread + 0.5 &&
          ($changes < $best_changes || ($changes == $best_changes && abs($shift) < abs($best_shift))))} {
        set best [list $spread $changes $shift $choice]
      }
    }
  }

  lassign $best spread changes shift choice
  puts [format "ECO trim %s at %s: built spread %.1f ps, trimmed spread %.1f ps, mean moves %+.1f ps" \
    clk_$clock $corner [expr {[tcl::mathfunc::max {*}$built] - [tcl::mathfunc::min {*}$built]}] $spread $shift]
  dict for {lane size} $choice {
    puts [format "  u_lane%d/clk_%s  %-20s %.1f ps  ->  %-20s %.1f ps" $lane $clock \
      [dict get $original $lane] [dict get $arrival $lane [dict get $original $lane]] \
      $size [dict get $arrival $lane $size]]
    if {$size ne [dict get $original $lane]} {
      lappend trims [list clock_${clock}_pin_$lane $size]
    }
  }
}

set trim_file [open $::env(ECO_TRIMS) w]
foreach trim $trims {
  puts $trim_file $trim
}
close $trim_file
puts "ECO trim: [llength $trims] buffers resized, list in $::env(ECO_TRIMS)"

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The flow's own SDC is read afresh, and a warning while reading it (an object not found,
# an option ignored) counts as a failure.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-|Warning:|Error} $line]} {
    lappend failures "sdc: $line"
  }
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $setup_report
set report [open $setup_report]
foreach line [split [read $report] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: $line"
  }
}
close $report

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

# VERDICT
# Any failure stops the run with a non-zero exit.
puts "Checked [llength [$block getInsts]] instances, [llength $macros] macros"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS global placement checks"

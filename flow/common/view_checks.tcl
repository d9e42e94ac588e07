# CHECK ARCS OF A TIMING VIEW
# write_timing_model times each input's setup and hold arcs at the one slew that the SDC
# gives the input (a view's SDC gives none, so 0), and without the SDC's derates, while the
# parent derates only its own cells and nets. A parent that drives a block's input over a
# long wire, or whose data path is short of the block's derated one, is then timed against an
# arc that the block timed flat does not meet.
#
# write_view_model writes the view with each check arc as a table over the slew at the
# constrained pin, one point for each of view_slews, and each point moved by what the derates
# change in the port's worst slack to that clock at that slew:
#
#   arc = model arc + (slack without derates - slack with derates)
#
# The slacks are taken from ideal launches at the port (input delay 0 on the capture clock's
# edge, no reference pin), so that no common clock path between a reference register and the
# capturing one enters them; the parent's own common path is the parent's to credit. The model
# and the slacks are the same quantity: for every arc, model arc plus slack without derates
# must come out the same at every slew, within view_check_tolerance, or the view is not written.
# VIEW_CHECK_OFFSET_PS (0 unless set) is added to the model's arcs at the largest slew before
# that comparison, so that a run with it set over the tolerance must fail there.

# From a strong driver's edge to the kit's 320 ps slew limit, in ps.
set ::view_slews {5 20 50 100 200 320}
set ::view_check_tolerance 0.5

# Each check arc of a model: a dict from {pin related_pin timing_type rise|fall} to its value.
proc view_model_checks {file} {
  set checks [dict create]
  set handle [open $file]
  set pin ""
  set related ""
  set type ""
  set edge ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "view checks: $file: $pin $type ${edge}_constraint is a table ($template), not a scalar"
      }
    } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      if {$type ni {setup_rising hold_rising setup_falling hold_falling}} {
        error "view checks: $file: $pin has a check arc of type $type, which this script does not time"
      }
      dict set checks [list $pin $related $type $edge] [string trim $value]
      set edge ""
    }
  }
  close $handle
  return $checks
}

# The clock of each clock port.
proc view_port_clocks {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {[dict exists $clocks $port]} {
        error "view checks: two clocks on port $port"
      }
      dict set clocks $port [get_name $clock]
    }
  }
  return $clocks
}

# The worst slack of a check arc: paths from the port, starting with the arc's transition,
# captured at the clock's edge that the arc names (with a clock, -rise_to and -fall_to name
# the capturing edge, not the data's transition).
proc view_check_slack {key clocks} {
  lassign $key pin related type edge
  if {![dict exists $clocks $related]} {
    error "view checks: $pin is checked against $related, which carries no clock"
  }
  regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set to [expr {$clock_edge eq "rising" ? "-rise_to" : "-fall_to"}]
  set paths [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] \
    $to [get_clocks [dict get $clocks $related]]]
  if {![llength $paths]} {
    error "view checks: no $side path from $pin ($edge) to [dict get $clocks $related]"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc view_format {value} {
  return [format %.5f $value]
}

proc write_view_model {library cell file} {
  set inputs [all_inputs -no_clocks]
  set clocks [view_port_clocks]

  # The models, one at each slew, from the SDC as read.
  set models {}
  foreach slew $::view_slews {
    set_input_transition $slew $inputs
    set model $file.slew$slew
    write_timing_model -library_name $library -cell_name $cell $model
    lappend models [view_model_checks $model]
  }
  set keys [dict keys [lindex $models 0]]
  foreach model $models {
    if {[lsort [dict keys $model]] ne [lsort $keys]} {
      error "view checks: the models at different slews have different check arcs"
    }
  }

  # Ideal launches on every clock at every data input.
  unset_input_delay $inputs
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
  }

  # The slacks with the SDC's derates, then without any.
  foreach pass {derated plain} {
    if {$pass eq "plain"} {
      unset_timing_derate
    }
    foreach slew $::view_slews {
      set_input_transition $slew $inputs
      foreach key $keys {
        dict set slack $pass $slew $key [view_check_slack $key $clocks]
      }
    }
  }

  # Each arc's table.
  set offset [expr {[info exists ::env(VIEW_CHECK_OFFSET_PS)] ? $::env(VIEW_CHECK_OFFSET_PS) : 0.0}]
  set tables [dict create]
  set moved 0.0
  foreach key $keys {
    set values {}
    set sums {}
    foreach slew $::view_slews model $models {
      set arc [dict get $model $key]
      if {$slew == [lindex $::view_slews end]} {
        set arc [expr {$arc + $offset}]
      }
      set plain [dict get $slack plain $slew $key]
      set derated [dict get $slack derated $slew $key]
      lappend sums [expr {$arc + $plain}]
      set value [expr {$arc + $plain - $derated}]
      lappend values [view_format $value]
      set moved [expr {max($moved, $plain - $derated)}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums]}]
    if {$spread > $::view_check_tolerance} {
      error "view checks: [join $key] differs from its slacks by [format %.2f $spread] ps across the slews ($sums)"
    }
    dict set tables $key $values
  }
  puts "view checks: [llength $keys] check arcs at slews $::view_slews ps, derates move them by up to [format %.1f $moved] ps"

  # The view: the first model, with a table template and every check arc as a table.
  set index [join $::view_slews ", "]
  set handle [open $file w]
  set source [open $file.slew[lindex $::view_slews 0]]
  set templated 0
  set pin ""
  set related ""
  set type ""
  set edge ""
  foreach line [split [string trimright [read $source] "\n"] "\n"] {
    if {!$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      puts $handle "${indent}lu_table_template(view_constraint_slew) \{"
      puts $handle "${indent}  variable_1 : constrained_pin_transition;"
      puts $handle "${indent}  index_1(\"$index\");"
      puts $handle "${indent}\}"
      set templated 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      set line "${indent}${edge}_constraint(view_constraint_slew)$rest"
    } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      puts $handle "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join [dict get $tables [list $pin $related $type $edge]] ", "]\");"
      set edge ""
    }
    puts $handle $line
  }
  close $source
  close $handle
  if {!$templated} {
    error "view checks: $file.slew[lindex $::view_slews 0] has no lu_table_template to put the new one beside"
  }
  foreach slew $::view_slews {
    file delete $file.slew$slew
  }
}

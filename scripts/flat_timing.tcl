# Run as: sta -no_splash -exit scripts/flat_timing.tcl, with the FLAT_* variables of scripts/reports.mk.
# The sign-off SDC procedures (sdc.tcl) refuse a second set of input delays with reference
# pins in one session, so each corner and mode gets its own session.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# LIBERTY AND NETLISTS
if {![llength $::env(FLAT_LIBERTY)]} {
    error "no Liberty files for corner $corner"
}
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The hardened block must link as a module from its own netlist. A Liberty cell of the same
# name would hide every path inside it.
set copies {}
if {$::env(FLAT_BLOCK) ne ""} {
    set copies [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
    if {![llength $copies]} {
        error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
    }
    foreach copy $copies {
        if {![get_property $copy is_hierarchical]} {
            error "[get_full_name $copy] links to a Liberty cell, not to the netlist of $::env(FLAT_BLOCK)"
        }
    }
}

# PARASITICS
# Each net that crosses a lane boundary has one parasitic network, which the lane's SPEF
# extends. Every SPEF is read once and before the SDC, whose port budgets time the design.
# Reading the top again would rebuild those networks from the top's side alone, and a lane
# read after a timing update leaves the top's drivers timed on the shorter network.
read_spef $::env(FLAT_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The SDC counts its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The tree builder's dummy loads drive no net, so only drivers with a net count as
# unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    error "unparsed parasitic annotation report: $annotation"
}
set names 0
set unannotated {}
# Drivers stand one space in, and the unannotated loads of a partly annotated one two spaces.
foreach line [split $annotation \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    incr names
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unannotated driver $name is no pin"
    }
    if {[$pin net] ne "NULL"} {
        lappend unannotated $name
    }
}
if {$names != $listed + $partly} {
    error "the annotation report lists $names drivers, not [expr {$listed + $partly}]"
}

# A latch that borrows time ends its path with a setup slack of 0, so the worst setup slack
# says nothing of the margin when such a path is the worst. This gives the worst setup path
# that borrows nothing: its slack and endpoint, and how many borrowing paths were passed over.
proc worst_setup_without_borrowing {} {
    set passed 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        if {[$end is_latch_check]} {
            sta::redirect_string_begin
            sta::report_path_end $end
            set text [sta::redirect_string_end]
            # A latch path's report ends with its borrow, 'actual time borrow' and the time.
            if {![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrowed]} {
                set borrowed 0
            }
            if {$borrowed > 0} {
                incr passed
                continue
            }
        }
        return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] $passed]
    }
    error "each of the 1000 worst setup paths borrows time"
}

# CHECKS
set out [open $report.txt w]
set failures 0
set inputs "$::env(FLAT_TOP), corner $corner, mode $mode: $::env(FLAT_NETLISTS), parasitics $::env(FLAT_SPEF)"
if {[llength $copies]} {
    append inputs " and $::env(FLAT_BLOCK_SPEF) on [llength $copies] copies of $::env(FLAT_BLOCK)"
}
puts $out "$inputs, constraints $::env(FLAT_SDC)"
if {[llength $unannotated]} {
    puts $out "FAIL flat parasitics $corner $mode: [llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
    incr failures
} else {
    puts $out "PASS flat parasitics $corner $mode: every loaded driver annotated, $names drivers without a net"
}
foreach check $::env(FLAT_CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $report.$check.paths

    # A slack of 1e30 means the timer found no path at all.
    if {abs($worst) > 1e6} {
        puts $out [format "FAIL flat %-5s %s %-5s no timed path" $check $corner $mode]
        incr failures
        continue
    }
    set result [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$worst < 0} {
        incr failures
    }
    # The specification requires flat hold at TT in both modes. The rest is reported with it.
    set line [format "%s flat %-5s %s %-5s worst %7.1f ps  total %9.1f ps  %5d endpoints violated" \
        $result $check $corner $mode $worst $total $violations]
    if {$check eq "hold" && $corner eq "TT"} {
        append line "  (required by the specification)"
    }
    puts $out $line
    if {$check eq "setup"} {
        lassign [worst_setup_without_borrowing] margin endpoint passed
        puts $out [format "     flat setup %s %-5s worst without borrowing %7.1f ps at %s (%d borrowing paths before it)" \
            $corner $mode $margin $endpoint $passed]
    }
}

# PATHS THROUGH NAMED PINS
# FLAT_THROUGH gives pairs of a name and a pin pattern: the worst setup slack of the paths
# through those pins, with its endpoint and startpoint, and how many endpoints miss. A
# borrowing latch at the end would give 0, so such paths are left out of the worst.
if {[info exists ::env(FLAT_THROUGH)] && "setup" in $::env(FLAT_CHECKS)} {
    foreach {name pattern} $::env(FLAT_THROUGH) {
        set pins [get_pins $pattern]
        if {![llength $pins]} {
            error "FLAT_THROUGH $name: no pin matches $pattern"
        }
        set ends {}
        foreach end [find_timing_paths -path_delay max -through $pins -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
            if {![$end is_latch_check]} {
                lappend ends $end
            }
        }
        if {![llength $ends]} {
            puts $out [format "FAIL flat setup %s %-5s through %s (%s): no timed path" $corner $mode $name $pattern]
            incr failures
            continue
        }
        set first [lindex $ends 0]
        set worst [sta::time_sta_ui [$first slack]]
        set violated 0
        foreach end $ends {
            if {[$end slack] < 0} {
                incr violated
            }
        }
        set result [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        if {$worst < 0} {
            incr failures
        }
        puts $out [format "%s flat setup %s %-5s through %s (%s, %d pins, %d endpoints): worst %.1f ps at %s from %s, %d endpoints violated" \
            $result $corner $mode $name $pattern [llength $pins] [llength $ends] $worst \
            [get_full_name [$first pin]] [get_full_name [get_property $first startpoint]] $violated]
    }
}
close $out

set in [open $report.txt]
puts -nonewline [read $in]
close $in
exit [expr {$failures ? 1 : 0}]

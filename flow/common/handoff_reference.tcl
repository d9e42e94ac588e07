# One level, corner and mode: the project's own timing of the routed database with the SDC of
# constraints/, and the clock arrivals that the hand-off's resolved SDC writes as numbers.
# Run through the flow's 'run' target with HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC,
# HANDOFF_FIGURES and HANDOFF_ARRIVALS set; scripts/handoff.mk does that.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HANDOFF_SCRIPTS)/timing_figures.tcl
read_db $::env(HANDOFF_ODB)

# SESSION
# As the project's report sessions read it: the parasitics on both sides of the SDC, since a
# load that the SDC sets after them is timed wrongly until they are read again.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_figures $::env(HANDOFF_FIGURES)

# ARRIVALS
# Each port budget counts from the clock arrival at one register, the one nearest the clock's
# mean arrival, which the SDC's at_mean_arrival chose. The timer takes that register's late
# arrival for a maximum delay and its early arrival for a minimum one. For a port delay
# without a register, the timer adds the clock's own latency at its source itself: a source
# latency that the SDC sets, and for a generated clock the master's arrival at the pin where
# it is defined. So the resolved SDC gets the register's arrival less the arrival at the
# clock's source, on the same side.
proc clock_latency_at {clock pin_name side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "no pin $pin_name"
    }
    set times {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] end] rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
            lappend times [sta::time_sta_ui $time]
        }
    }
    if {[llength $times] != 1} {
        error "$pin_name: [llength $times] $side arrivals of $clock, not one"
    }
    return [lindex $times 0]
}

set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {[dict exists $chosen $clock]} {
        error "at_mean_arrival chose two registers for $clock"
    }
    dict set chosen $clock $label
}
if {![dict size $chosen]} {
    error "$::env(HANDOFF_SDC) chose no reference register"
}
sta::worst_slack_cmd max
set out [open $::env(HANDOFF_ARRIVALS) w]
dict for {clock pin_name} $chosen {
    # In shift the lane's scan_clk enters on two ports, which must then agree.
    set sources [get_property [get_clocks $clock] sources]
    if {![llength $sources]} {
        error "$clock has no source pin"
    }
    set line [list clock $clock pin $pin_name mean [format %.4f [mean_clock_arrival $clock]]]
    foreach side {min max} word {early late} {
        set at_source {}
        foreach source $sources {
            lappend at_source [clock_latency_at $clock [get_full_name $source] $side]
        }
        set at_source [lsort -real $at_source]
        if {[lindex $at_source end] - [lindex $at_source 0] > 0.001} {
            error "the source pins of $clock differ in their $word latency: $at_source"
        }
        set latency [expr {[clock_latency_at $clock $pin_name $side] - [lindex $at_source 0]}]
        lappend line $word [format %.4f $latency]
    }
    puts $out [join $line " "]
}
close $out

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
# arrival for a maximum delay and its early arrival for a minimum one. It adds the clock's
# source latency to a port delay itself, so the resolved SDC gets the network part alone,
# which is measured here with the source latencies taken off.
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {[dict exists $chosen $clock]} {
        error "at_mean_arrival chose two registers for $clock"
    }
    dict set chosen $clock [dict create pin $label mean [mean_clock_arrival $clock]]
}
if {![dict size $chosen]} {
    error "$::env(HANDOFF_SDC) chose no reference register"
}
unset_clock_latency -source [all_clocks]
sta::worst_slack_cmd max
set out [open $::env(HANDOFF_ARRIVALS) w]
dict for {clock entry} $chosen {
    set pin [sta::find_pin [dict get $entry pin]]
    set vertex [lindex [$pin vertices] 0]
    set line [list clock $clock pin [dict get $entry pin] mean [format %.4f [dict get $entry mean]]]
    foreach side {min max} word {early late} {
        set found [::clock_arrival::edges $vertex rise $side]
        set times {}
        dict for {key time} $found {
            if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
                lappend times [sta::time_sta_ui $time]
            }
        }
        if {[llength $times] != 1} {
            error "[dict get $entry pin]: [llength $times] $word arrivals of $clock, not one"
        }
        lappend line $word [format %.4f [lindex $times 0]]
    }
    puts $out [join $line " "]
}
close $out

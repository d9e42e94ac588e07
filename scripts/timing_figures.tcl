# write_timing_figures PATH: the session's worst setup and hold slack, the number of endpoints
# with a timed setup and a timed hold check, and each endpoint's worst setup and hold slack,
# in picoseconds. The hand-off's reference sessions (openroad) and its check sessions (sta)
# both write these, and scripts/handoff_compare.py compares the two files.
# Format, one item a line:
#   worst setup|hold SLACK
#   timed setup|hold COUNT
#   endpoint NAME SETUP HOLD      (untimed stands for a check without a path)
proc write_timing_figures {path} {
    # A slack beyond 1e6 ps is the timer's 1e30 for an endpoint without a path.
    set limit 1e6
    set out [open $path w]
    foreach side {max min} check {setup hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        if {abs($worst) > $limit} {
            close $out
            error "no timed $check path in the session"
        }
        puts $out [format "worst %s %.4f" $check $worst]
    }
    set timed(setup) 0
    set timed(hold) 0
    set rows {}
    foreach pin [sta::endpoints] {
        set row [list endpoint [get_full_name $pin]]
        foreach side {max min} check {setup hold} {
            set slack [get_property $pin slack_$side]
            if {![string is double -strict $slack]} {
                close $out
                error "slack_$side of [get_full_name $pin] is '$slack', not a number"
            }
            if {abs($slack) > $limit} {
                lappend row untimed
            } else {
                lappend row [format %.4f $slack]
                incr timed($check)
            }
        }
        lappend rows [join $row " "]
    }
    puts $out "timed setup $timed(setup)"
    puts $out "timed hold $timed(hold)"
    foreach row [lsort $rows] {
        puts $out $row
    }
    close $out
}

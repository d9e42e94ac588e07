# Run as: sta -no_splash -exit scripts/handoff_check.tcl, with the CHECK_* variables of
# scripts/handoff.mk. Times one level at one corner and mode from the hand-off's files alone:
# the kit's Liberty, the hand-off's Liberty views, netlist, SPEF and resolved SDC. No file of
# the project or the sign-off install is read, apart from the procedure that writes the
# figures.
source [file join [file dirname [info script]] timing_figures.tcl]

foreach name {CHECK_LIBERTY CHECK_NETLIST CHECK_TOP CHECK_SPEF CHECK_SDC CHECK_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [list {*}$::env(CHECK_LIBERTY) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file isfile $path]} {
        error "missing file $path"
    }
}
foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
write_timing_figures $::env(CHECK_FIGURES)

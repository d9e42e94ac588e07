# scan_mode drives every clock mux and reset bypass, and the resizer leaves
# a net under case analysis alone, so its slew is never repaired. The
# constant is lifted for this stage's electrical repair only, since the
# stage writes no constraints.
unset_case_analysis [get_ports scan_mode]

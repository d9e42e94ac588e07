# scan_en reaches every scan flop, and the resizer leaves a net under case analysis alone,
# so without this the port would drive 4,700 SE pins unbuffered and the lane's view would
# show the top a pin of several picofarads. The constant is lifted for this stage's
# electrical repair only; the stage writes no constraints.
unset_case_analysis [get_ports scan_en]

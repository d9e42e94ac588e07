source $::env(PFB_ROOT)/constraints/pfb_top_func.sdc

# The flow leaves the scan enable free, so that the shift paths are timed and
# get their hold repair together with the functional ones.
unset_case_analysis [get_ports scan_en]

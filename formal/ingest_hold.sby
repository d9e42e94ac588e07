[tasks]
equal: shadow
stall: shadow stalled
differ: stalled

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal ingest_clock_ratio.sv
stalled: chparam -set MIN_CORE_EDGES 0 ingest_clock_ratio
tcl ingest_mutant.tcl
shadow: read_slang --extern-modules pfb_sync.sv pfb_ingest.sv pfb_ingest_mutant.sv ingest_reset_source.sv ingest_hold.sv --top ingest_hold_check
differ: read_slang --extern-modules -G MITER=1 pfb_sync.sv pfb_ingest.sv pfb_ingest_mutant.sv ingest_reset_source.sv ingest_hold.sv --top ingest_hold_check
prep -top ingest_hold_check
memory_map
setundef -zero -init
opt

[files]
rtl/common/pfb_sync.sv
rtl/top/pfb_ingest.sv
formal/ingest_clock_ratio.sv
formal/ingest_reset_source.sv
formal/ingest_hold.sv
formal/ingest_mutant.tcl

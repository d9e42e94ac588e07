set original {cleared_age[0] | clear_write}
set mutated {cleared_age[0] | ~clear_write}

set source [open pfb_ingest.sv r]
set text [read $source]
close $source

# ingest_hold.sv repeats these lines of the write-side hold
set expected [list \
  "module pfb_ingest (" \
  "cleared_age <= {cleared_age\[0\], cleared_age\[0\] | clear_write} & {2{write_hold}};" \
  "if (~adc_rst_n || core_reset_adc)" \
  "else if (read_idle_adc && cleared_age\[1\])"]
foreach line $expected {
  set first [string first $line $text]
  if {$first < 0 || $first != [string last $line $text]} {
    error "pfb_ingest.sv holds '$line' not exactly once"
  }
}

# cleared_age is declared, updated and read by the release alone
if {[regsub -all {cleared_age} $text {} unused] != 5} {
  error "pfb_ingest.sv uses cleared_age beyond its update and the release"
}

set text [string map [list $original $mutated "module pfb_ingest (" "module pfb_ingest_mutant ("] $text]
set copy [open pfb_ingest_mutant.sv w]
puts -nonewline $copy $text
close $copy


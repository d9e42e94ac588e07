T5: top with scan chains and a timing-driven placement
======================================================

Commit db5d534 with the working changes that became 0f566fe, ``make top-place
TOP_THREADS=6`` on the early lane views (placed lane), then a trial of the clock tree stage
on that placement. The run served to debug the new top scripts and was not routed.

Placement: the ten core reset copies and the timing-driven global placement (now possible
with the lane's 23 fF ``scan_en`` pin) removed both misses of run T4. The worst functional
path at SS after placement was +10.1 ps (``cfg_out_ready`` into the configuration output
register), against -124.8 ps in T4::

    cfg_out_ready (input)   u_config/cfg_out_data[10]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)   10.06

The sixteen chains stitched as planned (``Scan chains: 16, 7902 flops, 18 lockup latches``).
Three faults showed up:

- The stitch first stopped on ``7902 scan flops, 8032 of them on one clock``: the master
  clk_core also reaches the 130 flops of the generated clk_half. Generated clocks now claim
  their flops first.
- The tree builder found 8 sinks on the clk_adc root instead of 1,326. Timing-driven
  placement had cloned the clk_adc mux (``clonenet_1_adc_clock`` with 1,318 sinks). Holding
  the muxes with ``set_dont_touch`` stopped global placement (RSZ-3006 on ``eq_phase``, whose
  load is the divider's gate), so the split now merges any clone back into its original.
- The scan shift simulation found two drivers on every ``scan_out``: the port buffer that
  timing-driven placement had put on the lane's ``scan_out`` net stayed behind when the stitch
  moved the port. The stitch now removes whatever drove the port before, back to the first
  net with a load.

The trial also showed that the balance read no arrival at the lane pins, because the timer
had not been updated after the tree; the arrival query now updates it first.

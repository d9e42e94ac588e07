T7: first routed top
====================

Commit d31deb5 (the final report's hook as of the next commit), on the placement of run T6
and the views of lane run L6: the tree stage with both corners and setup repair only, hold
repair with FF alone (``flow/pfb_top/hold_repair.tcl``), then global and detailed routing
without repair, fill and GDS, 10 threads. Then ``signoff run signoff/pfb_top.toml --record``
and the own checks.

Flow: the balance after the tree gave, at WC with estimated wires::

    Trunk balance at WC: lane pins clk_core 464.1 ps, clk_half 471.4 ps, top flops clk_core 640.6 ps, clk_half 667.3 ps, SRAM pins 609.5 ps

Hold repair at FF found 6,228 endpoints and met them all with 3,462 buffers. Global routing
ended without overflow (12.1% of the resources used), and detailed routing with no
violations. The final report first stopped on ``ODB-1111`` (the notch of the L is held by
obstructions that the database reserves); ``flow/pfb_top/final_report.tcl`` now skips those.

Sign-off::

    SIGNOFF FAIL pfb_top (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

DRC (on 359 of the die's 1,794 windows, as the command samples them), LVS, routing, equiv,
rtl, gatesim, mutants, coverage, power (318.9 mW in the workload) and levels passed. The
failures come from the following:

- **Clock tree of clk_adc.** The tree builder took 8 of the 1,326 sinks of ``clock_adc``::

      [INFO CTS-0010]  Clock net "clock_adc" has 8 sinks.
      fail capacitance/func/SS: 1 pins over; worst clone_1_clock_adc_root/Y 846.6 fF (at most 368.6)

  The resizer cloned the split's root buffer, and the ingest's 1,318 flops hang unbuffered on
  the clone. This causes the clock slew misses (1,379 pins, 2.83 ns), the pulse-width misses
  (1,318 endpoints) and most of the hold misses, which lie in the ingest.
- **Setup at SS.** -432 ps inside the DFT and -322 ps in the ingest, 251 endpoints. The hold
  repair at FF alone does not see setup at SS, and global routing did not repair setup.
- **Trunk.** The own clock report at SS (SPEF, one corner a session) reads the clk_core trunk
  at 449 to 513 ps against 330 ps, the lane pins spread over 64 ps against 10 ps, clk_half 41
  to 88 ps after clk_core at the lane pins against 30 ps, and the SRAM tap up to 121 ps ahead
  of the top's flops against 35 ps. The balance, done at WC with estimated wires, does not
  hold once the routed wires are extracted.
- ``scan_out[13]`` and ``[14]``: -1,258 ps at SS on the functional output budget. Their last
  flops stand in the ingest, far from the ports, and the port buffer was removed with the
  restitch.

The structure and crossings checks failed on the unlisted lockup latches and crossings, and
the constrained check on the lockup latches' unbounded paths between clk_core and clk_adc.
With the latches and crossings listed (commit 2d8f79c) and the paths bounded by one core
period in the functional SDC, ``signoff run signoff/pfb_top.toml --only
structure,crossings,constrained`` passes on the same database.

The scan shift simulation (``make scan-shift-top``) passed through all sixteen chains on
the routed netlist, 2,861 or 2,862 flops each::

    SCAN chain 0: 2861 flops, 2861 cycles, 2926 bits compared, PASS
    SCAN chain 14: 2862 flops, 2857 cycles, 2930 bits compared, PASS

Fixes for the next run:

- hold the split's root buffers against cloning, and stop the stage when the tree builder
  takes fewer sinks than the split gave it;
- a hand-placed trunk with a strong buffer behind each mux and the last buffer at each lane
  pin, balanced on extracted wires at each corner;
- hold repair that sees setup, either with both corners loaded and clk_half defined for the
  flow so that its latency does not mix corners, or as an ECO on the routed database that
  alternates single-corner sessions;
- a port buffer on each ``scan_out`` after the stitch.

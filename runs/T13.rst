T13: every committed fix from placement, with the trunk in the channel
======================================================================

The flow of commit 74534db from global placement on: the stitch by edges and the synchronizer
names of 28021cc, the trunk's branches in the channel of c1acb8e, and the repair sessions of
9d44d5a (a slow-corner shift hold session, 30 ps setup and 20% slew margins, ``scan_clk``
lifted for ``repair_design``). Views of lane run L6, placement and sessions on 4 threads,
detailed routing on 12 (0 violations in 2,038 s, no overflow). The trunk's place was judged on
run T12 while T13 was already past its tree, and the flow has since gone back to the column
at the clock entry (commit 3725fec).

Placement and sessions
----------------------

::

    Scan chains: 16, 7902 flops, 42 lockup latches (DLLx1_ASAP7_75t_L 42)
    Scan chains: 1 changes of clock or branch between opposite edges, without a lockup latch

    4_2_repair_WC_0      Trunk offset at WC: lane pins clk_core 368.6 ps, clk_half 394.0 ps
                         Found 18 slew violations. Inserted 28 buffers in 14 nets.
    4_3_hold_BC_1        Found 3171 endpoints with hold violations. Inserted 2910 hold buffers.
    4_3_hold_BC_shift_1  Found 240 endpoints with hold violations. Inserted 918 hold buffers.
    4_4_hold_WC_shift_1  No hold violations found.
    4_5_repair_WC_1      Found 186 endpoints with setup violations (repaired to 0)
    4_3_hold_BC_2        Found 55 endpoints with hold violations. Inserted 26 hold buffers.
    4_5_repair_WC_2      Found 180 endpoints with setup violations, -11.5 ps left

The shift session at FF found 240 endpoints where run T11's found 10. The channel trunk
added about 30 ps to the clk_core trees, and in shift the scan clock reaches the clk_adc tree
(about 210 ps) and the clk_core tree (about 500 ps) through different muxes, so the ingest's
clk_adc to clk_core paths need that much more hold. The same 30 ps cost the configuration
port paths their setup in the last slow-corner session.

The routed top (cell outlines, clock trunks over them) is ``doc/images/pfb_top_T13_routed.png``.
The flow's own final report (``6_final_report``, estimated setup at WC)::

    placed standard cells              48149
    standard-cell area                 7164.5 um2
    SLVT share of cells                17.2 %
    worst slack max -13.12
    tns max -130.10

Sign-off
--------

``signoff run signoff/pfb_top.toml --record`` at commit d7aeaa8::

    SIGNOFF FAIL pfb_top (not signed off): 26 passed; failed: crossings; open: slack, electrical

Crossings failed only because its pending row no longer had anything to cover: with the
stitch's first stages found by their escaped names, no lockup latch stands behind a
synchronizer. The row is removed. Grid, IR drop (0.53% on each rail), clocks, DRC, LVS,
routing, power (319.3 mW), mutants, rtl, equiv and gatesim pass.

.. list-table::
   :header-rows: 1

   * - item
     - T11
     - T13
   * - setup, func, SS
     - -27.9 ps, 42 endpoints
     - -13.1 ps, 7 endpoints (reset stage copy to ``u_ingest/out_data``)
   * - hold, func, FF
     - +2.8 ps
     - -8.0 ps, 13 endpoints from ``cfg_in_data``
   * - hold, shift, SS / TT / FF
     - -34.1 / -16.6 / -13.6 ps
     - met / -18.4 / -38.5 ps (17 and 151 endpoints)
   * - slew over 320 ps, SS
     - 41 pins (499 ps on ``scan_clk``)
     - 108 pins (417 ps on a data net)
   * - crossings
     - one latch behind a first stage
     - pass

The slow-corner shift session and the setup margin did their part: shift hold is met at SS
and setup lost less. The fast-corner misses grew, in shift because the channel trunk added
about 30 ps to the clk_core trees against the clk_adc tree, and in ``func`` on the
configuration inputs. The 20% slew margin before routing did not keep the data nets under
320 ps after it; 918 shift hold buffers in the ingest load its nets.

Own checks
----------

- Clock report (SPEF), SS: clk_core trunk 323 to 358 ps, lane pins within 35.2 ps (clk_core)
  and 47.9 ps (clk_half), clk_half skew 110.5 ps, top flops -21.3 to +57.3 ps (clk_core)
  and -50.6 to +59.9 ps (clk_half), largest SRAM lead 40.4 ps. Insertion 573 / 606 / 229 ps
  stays inside its limits. The channel trunk of T12 gave the same picture, worse here on a
  placement of its own.
- Hold buffers 3,993, 5.67% of the top's cell area (scan 3.32%). 258 of them stand on the
  ingest's clk_adc to clk_core paths, which only shift mode times. The report reads the
  functional constraints, found no timed path through them and first failed on them as
  unclassified; it now counts them under a named reason, shift mode only (0.37%).
- SLVT 17.0% of cells. Exception proof passes.
- Scan shift: all 16 chains pass (322.7 s). Chain 0, which failed on runs T9 and T11 behind
  ``scan_lockup_0_2``, shifts with the stitch by edges.

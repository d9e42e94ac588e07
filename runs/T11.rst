T11: T10's tree with the shift repair that sees its paths, to GDS and sign-off
==============================================================================

Run T10's tree database (placement and tree of commit 281d370), with the repair sessions of
commit 94b9c6c, in which each session reads its own mode's constraints alone. Views of lane
run L6, sessions on 4 threads, detailed routing on 12.

Repair sessions
---------------

::

    4_2_repair_WC_0      Trunk offset at WC: lane pins clk_core 339.2 ps, clk_half 379.1 ps
                         Clock balance: clock_core_match 2 buffers, arrival 369.9 ps, target 367.1 ps
    4_3_hold_BC_1        Found 3083 endpoints with hold violations. Inserted 2839 hold buffers.
    4_3_hold_BC_shift_1  Found 10 endpoints with hold violations. Inserted 24 hold buffers.
    4_4_repair_WC_1      Found 168 endpoints with setup violations (repaired to 0), 1 hold buffer
    4_3_hold_BC_2        Found 34 endpoints with hold violations. Inserted 14 hold buffers.
    4_3_hold_BC_shift_2  No hold violations found.
    4_4_repair_WC_2      Found 170 endpoints with setup violations (repaired to 0)

The shift session now finds the paths that T10's could not see. Global routing had no
overflow, and detailed routing ended with 0 violations in 2,374 s.

Sign-off
--------

``signoff run signoff/pfb_top.toml --record`` at commit c1acb8e on the products of the flow of
commit 94b9c6c::

    SIGNOFF FAIL pfb_top (not signed off): 24 passed; failed: grid, ir; open: crossings, slack, electrical

Grid and IR fail only because their pending rows no longer have anything to cover: with the
held trunk cells now on the supply nets, both pass. Clocks passes all 16 items, and DRC,
LVS, routing, power, mutants, rtl, equiv and gatesim pass as on run T9.

.. list-table::
   :header-rows: 1

   * - item
     - T9
     - T11
   * - setup, func, SS
     - met
     - -27.9 ps, 42 endpoints (``cfg_out_ready`` to ``u_config/out_valid_q``)
   * - hold, func, SS / TT / FF
     - met / met / -9.8 ps
     - met at every corner
   * - hold, shift, SS / TT / FF
     - -77 / -64 / -63 ps (135 to 185 endpoints)
     - -34.1 / -16.6 / -13.6 ps (17, 16, 19 endpoints)
   * - slew over 320 ps at SS
     - 127 pins
     - 41 pins, the worst 499 ps on ``scan_clk`` at the adc mux
   * - port buffers
     - missing on ``scan_out``, ``scan_clk``
     - pass
   * - grid, IR drop
     - not computed (held cells off the supply)
     - pass
   * - crossings
     - lockup latch behind ``u_adc_pin_sync/sync_q[0]``
     - the same latch (``scan_lockup_6_21``)

The remaining shift misses are worst at SS: the scan clock reaches the ``clk_adc`` and
``clk_core`` trees through different muxes, and their skew grows with the delays, while the
shift session repaired at FF alone. The setup miss is on a configuration port path that
routing slowed after the sessions had repaired it to 0. The slew misses are the ``scan_clk``
net, which one port buffer drives to four clock muxes across the die and which the resizer
left alone because the functional constraints hold it at 0, and data nets after routing. The
crossing remains because the stitch looked for synchronizer first stages by a pattern that
missed the database's escaped names.

For the next run (commits 28021cc and 9d44d5a, not yet run): a slow-corner shift hold session
in each round, setup and slew margins of 30 ps and 20% in the sessions, ``scan_clk`` lifted
from its case analysis for ``repair_design``, and the stitch's first stages matched by their
escaped names.

Own checks
----------

- Clock report (SPEF), SS: clk_core lane pins within 9.5 ps, trunk 308.6 to 318.1 ps,
  insertion 552 / 554 / 233 ps, domain skew 93.5 / 70.4 ps, all met. clk_half lane pins
  within 29.6 ps (lane 3 latest at 327.8 ps, lane 7 earliest at 298.2 ps), top flops -29.5
  to +64.0 ps (clk_core) and -28.3 to +42.2 ps (clk_half) against the lanes' mean, and the
  profile SRAM's lead 59.8 ps, all missed.
- Hold buffers 3,044, 4.39% of the top's cell area (scan 3.37%).
- SLVT 17.1% of cells.
- Exception proof passes. Four-state run passes.
- Scan shift: 15 of 16 chains pass. Chain 0 fails by name, since the falling-edge flop
  ``u_ingest/capture_data[61]`` stands behind ``scan_lockup_0_2``, which opens on that edge.

The clk_half trunk's spread has the same shape on runs T9, T10 and T11. The trunk's branch
points stood at the clock entry west of the SRAM column, because the root's place passed to
every branch in ``build_branch``, and each leaf net crossed the SRAM column to its lane pin
and, for clk_half, on to a tap in the east strip (214 to 260 um of wire against 42 to 47 um
on the clk_core leaves). Run T12 repeats the tree with the branches in the channel beside the
lanes.

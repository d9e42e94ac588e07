T9: the top with matched trunks, to GDS
=======================================

Commits c4c2da8 to b1dabac for the flow (the clk_adc root buffer of the next commit
included), the grid of ``runs/ir_grid.rst``, the views of lane run L6 (which run L7
reproduced), placement and tree on 4 threads, detailed routing on 12. The placement was run
again from global placement on the floorplan with the new grid, since run T8's stitch ended
four chains on clk_adc flops of the ingest.

Placement: 42,878 cells, 14.6% of the rows, 16 chains of 493 to 497 top flops with 43 lockup
latches, each chain ending on a clk_core flop beside its lane (chain 0 on
``u_ingest/out_data[112]``, chain 15 on ``u_skew7/word_data[44]``).

Tree stage (WC and BC loaded)::

    Tree check: every tap reaches all of its sinks

Every region tap came within 8 ps of its target at WC, and setup was repaired to 0 at WC.
The repair sessions then ran one corner each::

    4_2_repair_WC_0   Trunk offset at WC: lane pins clk_core 298.8 ps, clk_half 330.6 ps
                      Clock balance: clock_core_match 1 buffers, arrival 313.7 ps, target 318.6 ps
                      Inserted 186 hold buffers (217 endpoints)
    4_3_hold_BC_1     Found 3004 endpoints with hold violations. Inserted 2838 hold buffers.
    4_4_repair_WC_1   setup 0, hold met at WC
    4_3_hold_BC_2     Found 22 endpoints with hold violations. Inserted 13 hold buffers.
    4_4_repair_WC_2   setup 0 at WC

3,037 hold buffers in all, against 6,607 in run T7, which repaired hold at FF alone with the
trees far apart.

Own clock report on the repaired tree database (estimated wires, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - SS
     - TT
     - FF
   * - clk_core trunk to the lane pins
     - 330 ps
     - 309 to 314
     - 231 to 236
     - 187 to 191
   * - spread of the lane pins, clk_core / clk_half
     - 10 ps
     - 5.3 / 10.3
     - 4.6 / 8.6
     - 4.3 / 7.8
   * - clk_half minus clk_core at the lane pins
     - within 30 ps
     - 16 to 18
     - 12 to 13
     - 10
   * - domain skew clk_core / clk_half
     - 100 ps
     - 54 / 49
     - 44 / 34
     - 41 / 29
   * - latest top flop after the lanes' mean, clk_core / clk_half
     - 20 ps
     - 43.5 / 39.9
     - 33.9 / 22.9
     - 31.1 / 15.8
   * - insertion max clk_core / clk_half / clk_adc
     - 600 / 710 / 350
     - 530 / 570 / 239
     - 404 / 428 / 178
     - 335 / 349 / 145
   * - largest SRAM lead
     - 35 ps
     - 27.7
     - 19.3
     - 15.9

The offset of clk_half behind clk_core shrinks with the delays from SS to FF, as the pad of
12 ps at SS intends. Still missed: the clk_half lane pins spread 10.3 ps at SS, and the latest
top flops lie up to 44 ps after the lanes' mean arrival against 20 ps. The taps' means are
balanced, and the tail comes from the spread inside the tree builder's larger region trees.

Global routing: no overflow, 12.9% of the resources.

Detailed routing, first attempt: 15,780 violations after the first pass and 97 after the
eighth, nearly all ``Rect Only`` on M4 (57) and M5 (36), and 87 still during the ninth. The
router's report puts them on the trunk's nets (``clock_core_trunk_0_0_y``,
``clock_half_trunk_3_5_y`` and others), which carried a rule of double width and spacing. The
run was stopped there. ``flow/pfb_top/trunk_spacing.tcl`` gave the 53 trunk nets of the
globally routed database double spacing alone, and detailed routing ran again from it;
``clock_trunk.tcl`` now writes that rule at the tree stage, so a fresh run does not need the
step.

Detailed routing, second attempt, 12 threads, about 38 minutes: 12,958 violations after the
first pass, then 1,487, 687, 9, 1, 1 and 0. No antenna violation.

Routed database: 47,637 cells, 7,085.4 um2, SLVT 17.2% of cells (own cell mix). The flow's
final report with the SPEF reads setup -9.5 ps at SS on its own constraints.

Sign-off (``signoff run signoff/pfb_top.toml --record``)::

    SIGNOFF FAIL pfb_top (not signed off): 22 passed; failed: crossings, grid, clocks, levels; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=7085.4 wire_length_um=5.8064e+05 power_mw=101.5 period_ns=1 setup_slack_ns=0 hold_slack_ns=-0.07704

DRC (on 359 of the die's 1,794 windows, as the command samples them), LVS, routing, equiv,
rtl, gatesim, mutants, coverage, power and the outline goals pass. ``clocks`` fails only on
the pending row of run T7, which nothing fails under any more, and ``levels`` because run L7
rewrote the lane's GDS (same layout, new header) after the lane's own sign-off run; the lane's
sign-off was run again on it (SIGNOFF PASS, 27 passed), after which ``--only levels`` passes
at the top.

- **Setup is met** at every corner in both modes, against -432 ps in run T7.
- **Hold in shift**, -77 / -64 / -63 ps at SS / TT / FF on 135 to 185 endpoints, all from
  the ingest's FIFO words (``u_ingest/store``, on clk_adc) to their read registers
  (``u_ingest/out_data``, on clk_core). In ``func`` these cross between unrelated clocks and
  have no hold check, so the flow's constraints never asked for them; in shift every tree runs
  on scan_clk, and the clk_adc taps reach their flops about 270 ps before the clk_core taps at
  SS. The repair sessions now include one with the shift constraints (commit 66938aa).
- **Hold in func at FF**, -9.8 ps on 14 endpoints from the DFT into ``u_skew3``: the repair
  met them at the tree stage with estimated wires.
- **Grid and IR drop.** ``global_connect`` skips a cell that is held (``ODB-0383``), so the 249
  trunk, tap and pad cells, held against the resizer before the supply was connected, kept
  their 490 supply pins off the nets, and the IR check could not count their current. The
  scripts now connect them first (commit c669792). On a copy of run T9's database with those cells connected and nothing else changed, the sign-off command's grid check passes and its IR check reads 0.40% on VDD and 0.38% on VSS.
- **Slew**, 127 pins over 320 ps at SS: data nets after routing, which no stage repaired after
  the tree, and ``scan_mode`` at the adc mux (446 ps), which moved to its port after placement.
  The slow-corner sessions now repair slew with ``scan_mode`` lifted from its case analysis.
- **Port buffers** on the 16 ``scan_out`` and on ``scan_clk``: the stitch had replaced the
  ports' drivers. ``flow/pfb_top/port_buffers.tcl`` now adds them after the stitch.
- **Crossings**: the stitch put a lockup latch behind the ADC reset synchronizer's first
  stage, and the configuration still listed a crossing from the ingest to ``scan_out``; both
  are fixed (commit 631aebe).
- **Clocks** pass; the pending row of run T7 was removed.

Own checks on the routed database:

.. list-table::
   :header-rows: 1

   * - check
     - run T7
     - run T9
   * - hold buffers (share of cell area, under 8%)
     - 6,607, 9.22% (scan 5.75%)
     - 3,018, 4.35% (scan 3.33%, top-level ports 0.43%, SRAM inputs 0.49%)
   * - clk_core trunk to the lane pins at SS
     - 449 to 513 ps
     - 301 to 312 ps
   * - lane pins spread, clk_core / clk_half, SS
     - 64 / 33 ps
     - 10.9 / 27.8 ps
   * - clk_half minus clk_core at the lane pins
     - 41 to 88 ps at SS
     - -0.3 to 6.3 ps, SS to FF
   * - domain skew clk_core / clk_half, SS
     - 173 / 186 ps
     - 67 / 80 ps
   * - insertion max clk_core / clk_half / clk_adc, SS
     - 776 / 838 / 1,107 ps
     - 535 / 584 / 236 ps
   * - latest top flop after the lanes' mean, clk_core / clk_half, SS
     - 127 / 90 ps
     - 53 / 67 ps
   * - SRAM lead, SS
     - up to 121 ps
     - 19.5 to 30.5 ps
   * - flat hold at TT, func / shift
     - -739.8 / -768.7 ps
     - +2.8 / -64.5 ps

On the extracted wires the clk_half lane pins spread further than at the tree stage (27.8
against 10.3 ps), lane 3's the latest: the balance at the tree stage does not see the routing
of the trunk, and a trim of each lane pin on the routed database is the next step.

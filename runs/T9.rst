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

T8: matched trunks and region taps, judged at the tree stage
============================================================

The clock structure of commits 8ecd6b5 to c4c2da8 (``flow/pfb_top/clock_trunk.tcl``,
``clock_balance.tcl``, ``trunk_offset.tcl``), first on the placement of run T7 and then on a
new placement with the stitch in height bands, with the views of lane run L6, 4 threads.
This run was judged at the tree stage with estimated wires and not routed: its placement had
a chain that ended on a clk_adc flop (below), so run T9 placed again.

Structure. Two trees of BUFx16f, one for clk_core and one for clk_half, run side by side in
the channel between the spine and the lanes, from a root at the column's mid-height over
branch points at the mean height of the lane pins below them, with a BUFx12f beside each
lane pin. The clk_core trunk starts behind a copy of the clk_half mux. Each region of the
spine beside a lane, the east strip beside it and the north arm get a tap at their branch's
leaf, ahead of the lane pin's buffer, and the tree builder builds only the taps' nets. The
ingest's clk_adc flops get taps by region behind the adc mux at its port.

What the trials showed, at SS with estimated wires (own clock report, one corner a session):

- **The tree builder clones a root whose sinks form distant clusters** and then builds only
  the original's tree. This, not the resizer, left run T7's ingest on one net: the split's
  clk_adc root also fed eight clk_adc flops of the reset controller near the clock unit, and
  ``clock_tree_synthesis`` itself made ``clone_1_clock_adc_root`` for the 1,318 ingest flops.
  The taps now split sinks by region and by side of the lane column, and a check after the
  tree counts every tap's sinks through its buffers (``Tree check: every tap reaches all of
  its sinks``).
- **A mux drives badly.** With the trunk's root buffer in the channel, the matched mux drove
  40 um of wire to it in 66 ps and clk_half's mux in 44 ps. Beside their muxes, the root
  buffers took the clk_core trunk from 327 to 299 ps.
- **clk_half's latency mixes corners in a session with two.** At the tree stage (WC and BC
  loaded) the balance read clk_half at the lane pins 22 ps earlier than a session of WC
  alone, by the difference of clk_core's arrival at the divider's gate at the two corners
  (40.1 ps at WC). The offset between the trunks is therefore set in a session of the slow
  corner alone, the first of the repair sessions.
- **Lane 0's leaf** also carried the north arm's taps, and its pin came 11 ps after the other
  seven. The north taps now hang on a buffer of their own at the north half's first branch.

.. list-table:: Own clock report at SS, estimated wires
   :header-rows: 1

   * - figure
     - target
     - T7 routed
     - T8 trial on T7's placement
     - T8 after its first repair sessions
   * - clk_core trunk to the lane pins
     - 330 ps
     - 449 to 513
     - 327 to 339
     - 325 to 331
   * - spread of the lane pins, clk_core / clk_half
     - 10 ps
     - 64 / 33
     - 11.5 / 2.4
     - 5.9 / 10.2
   * - clk_half minus clk_core at the lane pins
     - within 30 ps
     - 41 to 88
     - 18 to 31
     - -0.1 to 1.5
   * - domain skew clk_core / clk_half
     - 100 ps
     - 173 / 186
     - 51 / 8
     - 67 / 53
   * - insertion max clk_core / clk_half / clk_adc
     - 600 / 710 / 350
     - 776 / 838 / 1,107
     - 545 / 563 / 357
     - 557 / 575 / 357
   * - largest SRAM lead
     - 35 ps
     - 121
     - 31.3
     - 26.9

The T7 column is routed and extracted, the others are estimated, so they are not yet a
like-for-like comparison; run T9 gives the routed figures.

Still missed at SS in the last column, and changed for run T9: the clk_core trunk to lane 0
(330.7 ps, as the offset pad brought clk_core up to clk_half; run T9 pads clk_core to 12 ps
before clk_half instead), clk_adc's insertion (356.5 ps, as the adc mux drove the taps; a root
buffer beside it now does), and the latest top flops 54 ps (clk_core) and 45 ps (clk_half)
after the lanes' mean, against 20 ps.

T12: the trunk's branches in the channel beside the lanes
=========================================================

Run T10's placement, with the tree of commit c1acb8e and the repair sessions of 94b9c6c, in a
flow variant of its own (``t12``), views of lane run L6, detailed routing on 12 threads. Not
signed off: the run tests the trunk's place on the own clock report alone.

On runs T9 to T11 every branch point of both trunks stood at the clock entry, x = 46 um, west
of the SRAM column, because ``build_branch`` passed the root's place on to its branches. Each
leaf net then crossed the SRAM column to its lane pin, and each clk_half leaf went on across
the lane to its tap in the east strip. Commit c1acb8e keeps the root beside its mux and puts
the branches at the trunk's x in the channel, 84.1 um for clk_core and 85.6 um for clk_half.

The first detailed routing was killed by the kernel at 24 GB while the sign-off of run T11
ran beside it, and ran again alone: 0 violations.

Own clock report on the extracted wires, SS (run T11 beside it):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - T11
     - T12
   * - clk_core trunk to the lane pins
     - 330 ps
     - 308.6 to 318.1
     - 318.1 to 350.1
   * - clk_core lane pins within
     - 10 ps
     - 9.5
     - 32.1
   * - clk_half lane pins within
     - 10 ps
     - 29.6
     - 12.9
   * - clk_half minus clk_core at the lane pins
     - within 30 ps
     - -10.4 to +12.8
     - -2.5 to +21.1
   * - top flops against the lanes' mean, clk_core
     - within 20 ps
     - -29.5 to +64.0
     - -19.3 to +61.3
   * - top flops against the lanes' mean, clk_half
     - within 20 ps
     - -28.3 to +42.2
     - -33.6 to +55.9
   * - insertion max, clk_core / clk_half
     - 600 / 710 ps
     - 552 / 554
     - 566 / 600
   * - largest SRAM lead
     - 35 ps
     - 59.8 (profile SRAM)
     - 39.8 (``u_skew0``)

At TT the clk_half pins came within 10.9 ps and the clk_core pins within 28.9 ps.

The clk_half pins came together, but clk_core lost its balance. Its branch net to lanes 2 and 3
(``clock_core_trunk_2_2_y``) was routed 150 um long against 96 to 108 um on the other three,
which put those lanes 20 to 30 ps late. The channel is 6.8 um wide between the SRAM halos and
the lanes, and both trunks run in it with double spacing. The clk_half leaves still carry
173 to 231 um of wire, since each still drives its east-strip tap across the lane.

The branch position alone is therefore not the fix. The next steps are a buffer of its own for
each east tap beside the leaf, so that the clk_half leaf nets stay short, and a route for the
clk_core trunk that the channel's signal wires cannot push aside (the branch nets on a layer
of their own, or the trunk one column further west). Run T13, which was already placed and
past its tree when these figures came, carries the channel trunk of c1acb8e.

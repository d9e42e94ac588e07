L7: lane again, with the clk_half balance counted from the port
===============================================================

Commit 3c76cd6 for the lane's scripts, on the placement of run L6, 8 threads: the tree,
routing, fill and GDS again, then the views one corner a session. The lane's clock balance
now pads clk_half to clk_core's mean insertion counted from the clock port, without the
SDC's driving cell, which run L6's own clock report had named as the cause of clk_half
reaching the lane's flops 20 to 27 ps after clk_core.

The balance after the tree gave the same four pads as in run L6::

    Clock balance: clk_half 4 buffers, arrival 205.4 ps, target 209.1 ps

and the routed database, its SPEF body and the three timing views came out identical to run
L6's, byte for byte (``cmp``; only the SPEF's date line and the GDS header differ). The
lane's sign-off of run L6 therefore stands for run L7, and the top keeps using those views.
The GDS was merged again, with a new header, so ``signoff run signoff/pfb_lane.toml --record``
ran again on run L7: SIGNOFF PASS, 27 passed.

Diagnosis corrected. The driving cell is not the cause. At the tree stage the two trees'
insertions are estimated from the placement: clk_core 209.1 ps and clk_half 205.4 ps at WC.
Extracted after routing they are 175.3 ps and 196.7 ps (the views' insertion at WC). The
estimate overstates the large clk_core tree by 34 ps and the small clk_half tree by 9 ps, so
a balance on the estimate leaves clk_half late by the difference.

.. list-table::
   :header-rows: 1

   * - figure at WC
     - estimated at the tree stage
     - extracted, views
   * - clk_core mean insertion
     - 209.1 ps
     - 175.3 ps
   * - clk_half mean insertion
     - 205.4 ps
     - 196.7 ps

What remains: the offset stays inside the lane, where the lane's own timing covers it (the
lane SDC gives clk_half 65 ps of source latency either way). Balancing it away needs the
extracted wires, that is, a pad on the routed lane as an ECO, which would re-sign the lane.
This was not done.

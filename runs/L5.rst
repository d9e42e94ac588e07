L5: routed lane with the 1,300 ps eq_data budget
================================================

Commit 768585d with the working changes that became 0f566fe: the ``eq_data`` budget at
1,300 ps outside and the clk_half root padded with ``BUFx12f``. ``make lane-final`` from the
placement of L4, 8 threads.

The balance added four ``BUFx12f`` (205.4 ps against 209.1 ps in the flow's estimate at WC).
Detailed routing ended with no violations. The final report at WC still missed on
``eq_data``::

    eq_data[81] (output)                  814.28  823.98   -9.69 (VIOLATED)
    tns max -22.85

The path now carries eleven hold buffers, each about 40 ps at SS. The hold requirement of
about 140 ps at FF sets their number, and they take about three times as long at SS, so the
budget goes to 1,200 ps outside (run L6). The top keeps 300 ps for its strip.

The own reports ran on this database (``make reports-lane``, SPEF read, each corner alone):

.. list-table:: L5, own reports
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - clk_core insertion min / mean / max (ps)
     - 167.1 / 174.7 / 197.7
     - 129.8 / 136.3 / 149.9
     - 108.3 / 114.2 / 124.7
   * - clk_half insertion min / mean / max (ps)
     - 199.6 / 201.3 / 203.2
     - 157.5 / 159.0 / 160.8
     - 133.0 / 134.5 / 136.3
   * - skew clk_core, clk_half (ps)
     - 30.6, 3.7
     - 20.2, 3.4
     - 16.4, 3.3
   * - flat hold, func (lane alone)
     - +38.2 ps
     - +22.4 ps
     - +10.3 ps

Hold buffers: 3,942, 287.4 um2, 4.46% of the cell area (scan 2.24%, lane boundary 1.38%,
domain crossing 0.79%, other 0.05%). SLVT 11.0% of 44,750 cells.

Two findings for the specification. A single insertion target of 200 ps cannot hold at every
corner, since TT and FF are 25 to 40% faster, so the target is now one figure for each corner.
Measured from an ideal edge at the pins, clk_half reaches its flops 20 to 27 ps after
clk_core, because the balance in the flow counted the SDC's driving cell at the ``clk_core``
port (21.7 ps at SS into the tree's ``BUFx24`` root). The top balances to the measured figures
of each clock, and the lane's own paths between the clocks are timed with the 65 ps window.

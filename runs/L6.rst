L6: lane signed off
===================

Commit 0f566fe, ``make lane-final`` from synthesis, 8 threads (the changed SDC made the flow
start again from synthesis), then the views (``make lane-abstract`` as of commit ed21b03,
which only widens the LEF's obstructions), ``signoff run signoff/pfb_lane.toml --record``
and the own checks on that database.

The ``eq_data`` budget of 1,200 ps outside closed the last setup miss of runs L4 and L5.
Detailed routing ended with no violations. The sign-off command passed every check that
applies::

    SIGNOFF PASS pfb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: L6, sign-off figures
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +12.6
     - +102.5
     - +143.4
   * - hold slack, func (ps)
     - +38.7
     - +22.9
     - +10.0
   * - hold slack, shift (ps)
     - +38.7
     - +22.9
     - +11.9
   * - mean clock arrival clk_core / clk_half, from the port (ps)
     - 196.4 / 204.7
     - 153.0 / 161.5
     - 128.4 / 136.5

Other sign-off figures: 44,748 placed cells, 6,441.8 um2 of cells, 62.2% of the core; clock
skew 30.6 ps; power 27.2 mW in the workload (clock 6.1 mW); static IR drop 0.40% (2.8 mV)
against the lane's 1.0%; 0 DRC markers beyond the stock ones (10,524 stock markers); LVS
clean; 0 router violations; 170,371 um of wire; coverage 100% of lines and branches;
mutants 100% and 100%.

Own checks on this database (``make reports-lane flat-timing-lane scan-shift-lane``):

.. list-table:: L6, own checks
   :header-rows: 1

   * - check
     - result
   * - insertion mean clk_core, SS / TT / FF, from an ideal edge at the pin
     - 174.8 / 136.4 / 114.3 ps, each within 15 ps of its target
   * - insertion mean clk_half, SS / TT / FF
     - 200.9 / 158.7 / 134.2 ps, each within 15 ps of its target
   * - skew clk_core / clk_half, SS
     - 30.6 / 3.9 ps (budget 50 ps)
   * - hold buffers
     - 3,942, 287.4 um2, 4.46% of the cell area (scan 2.24%, lane boundary 1.38%, domain
       crossing 0.79%, other 0.05%)
   * - SLVT share
     - 11.0% of cells
   * - lane alone in sta, func: setup SS, hold SS / TT / FF
     - +12.6 ps; +38.7 / +22.9 / +10.0 ps
   * - scan shift through both chains
     - 2 chains of 2,368 flops, every bit as expected (SCAN PASS)

Scan takes most of the hold buffers (2.24% against the 0.9% planned): the chains are ordered
by location, and neighbouring flops on one leaf have almost no clock-to-SI delay to spare at
FF. The lane still keeps 3.5% of its 8% budget.

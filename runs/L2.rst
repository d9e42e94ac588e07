L2: lane placed at TAPS 3
=========================

Commit 65a957e, ``make lane-abstract`` (synthesis, floorplan, placement and the views for the
top), 8 threads.

Result at placement: setup met at SS, +29.7 ps, TNS 0. The worst paths are again the
``rst_n`` fanout, now into the rate accumulator's state and the valid pipelines::

    rst_n (input)   u_farrow.u_rate.odd$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)   29.68

.. list-table:: L1 against L2
   :header-rows: 1

   * - figure
     - L1 (TAPS 4)
     - L2 (TAPS 3)
   * - synthesized cells
     - 43,639
     - 41,501
   * - placed cells
     - 42,073
     - 40,068
   * - scan flops
     - 4,780
     - 4,736
   * - cell area
     - 6,222 um2
     - 5,923 um2
   * - core
     - 128.304 x 85.320 um
     - 124.848 x 83.430 um
   * - WNS at SS
     - +4.0 ps
     - +29.7 ps
   * - SLVT share
     - 12.3%
     - 12.1%

Not checked in this run: hold (no clock tree), routing, and the lane's views against the
layout. The views (LEF and one Liberty file per corner) feed the top.

L3: lane with a buffered scan enable
====================================

Commit 25b2378, ``make lane-abstract`` from an empty build folder, 8 threads.

Cause: the views of run L2 gave the lane's ``scan_en`` pin a capacitance of 5,846 fF at the
slow corner, because the port drove all 4,736 SE pins with no buffer. The functional SDC holds
``scan_en`` at 0 by case analysis, and the resizer leaves a constant net alone, so
``repair_design`` never built a tree for it. At the top the timing-driven global placement
then stopped while rebuffering that net (RSZ-2008).

Fix: the resize stage lifts the case analysis on ``scan_en`` for its own electrical repair
(``flow/pfb_lane/pre_resize.tcl``); no constraint that later stages read is changed.

.. list-table:: L2 against L3
   :header-rows: 1

   * - figure
     - L2
     - L3
   * - ``scan_en`` pin capacitance at SS
     - 5,846 fF
     - 23.2 fF
   * - placed cells
     - 40,068 (1,362 buffers)
     - 40,252 (1,546 buffers)
   * - cell area
     - 5,923 um2
     - 5,982 um2
   * - WNS at SS
     - +29.7 ps
     - +30.0 ps

The worst paths are unchanged: the ``rst_n`` fanout into the rate accumulator state.

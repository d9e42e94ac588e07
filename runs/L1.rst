L1: lane placed at TAPS 4
=========================

The first full-size lane, synthesized flat with scan flops swapped in, on a 3:2 core sized at
58% of the synthesized area, two chains stitched after global placement. The lane RTL is that
of commit a413f40; the flow scripts were still being written and match commit 8ac1691 in
everything that touches synthesis and placement.

Result at placement: setup met at SS, +4.0 ps, TNS 0. The 20 worst paths all start at the
``rst_n`` port (600 ps input budget) and end at synchronous-reset flops of the lane registers
and the active coefficient bank::

    rst_n (input)   u_regs.frac_delay[11]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)   4.03
    rst_n (input)   u_filter.active_bank[33]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 7.28

The worst flop-to-flop path had +73 ps and the rate accumulator loop +128 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (flat)
     - 43,639 (5,977 um2, 6,325 um2 with scan flops)
   * - placed cells
     - 42,073 (4,780 scan flops, 1,486 buffers) and 1,431 taps
   * - core
     - 128.304 x 85.320 um, utilization 56.8%
   * - SLVT share
     - 12.3%

Decision: the size is 1.6 times the planned 26,000 cells. The Farrow holds about 72% of the
area (twelve Horner multipliers of 19 to 21 by 16 bits and the window terms), so TAPS moves
the size least; TAPS 3 is the value nearest the plan and was taken for run L2. Keeping the
synthesis hierarchy had given 66,700 cells with 6,000 tie cells, so the lane is synthesized
flat.

T4: top with the configuration input buffer and the skew-line input stage
=========================================================================

Commit 97cab12, ``make top-place TOP_THREADS=8`` on the lane views of run L3. Same floorplan
as T2.

Result at placement, setup at SS: -124.8 ps, TNS -871.5 ps, 14 paths in the report's list
violated. The configuration input port and the skew-line enables no longer appear::

    u_reset_ctrl/core_reset_q$_DFF_P_/QN   reg_valid[7]$_SDFF_PN0_/D                       -124.80
    u_reset_ctrl/core_reset_q$_DFF_P_/QN   reg_valid[6]$_SDFF_PN0_/D                       -105.53
    dft_in_data[0]$_DFF_P_/QN              u_dft/g_frame[0].sum_i[0][16]$_DFF_P_/D          -91.46
    u_dft/g_frame[1].lower[0][7]$_DFF_P_/QN u_dft/g_frame[1].result_i[0][81]$_DFF_P_/D      -22.04

.. list-table:: T2 against T4
   :header-rows: 1

   * - figure
     - T2
     - T4
   * - WNS at SS
     - -178.9 ps
     - -124.8 ps
   * - TNS at SS
     - -2,637 ps
     - -872 ps
   * - placed standard cells
     - 44,550
     - 45,826
   * - cell area
     - 6,717 um2
     - 6,927 um2
   * - SLVT share
     - 21.8%
     - 19.7%

Diagnosis of what is left: one reset register drives the synchronous resets of the whole
column, the southern bus stages among them, about 700 um away; the DFT's input registers are
drawn toward the lanes that feed them, so the DFT's first adders see the column's wire; and a
few DFT stages keep 20 ps of logic too much. Planned fixes: a reset pipeline stage per lane
group, and a placement region that keeps the DFT's input
registers beside the DFT, or a second register stage on the filter results. Hold, clock tree
and routing are not judged yet.

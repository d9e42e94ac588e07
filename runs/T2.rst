T2: top placed on the lane's own views
======================================

Commit 25b2378, ``make top-place TOP_THREADS=8`` after run L3 wrote the lane's LEF and its
Liberty file per corner. The L is sized from the lane outline (124.848 x 83.430 um core) and
the synthesized areas of the top's units.

Before this run, the same floorplan on the RTL ahead of commit 959e56c (register bus and
filter results unregistered on the spine) had missed setup by 608.7 ps, TNS -47.9 ns, with
the configuration unit's read multiplexer stretched along the column toward the lanes::

    u_config/word_address[7]$_SDFFE_PN0P_  u_config/cfg_out_data[15]$_SDFFE_PN0P_/D  -608.74
    u_config/reg_wdata[15]$_SDFFE_PN0P_    u_lane7/reg_wdata[15]                     -418.95

Commits 959e56c and cc197c9 gave the lane register bus two stages each way and merged the
lanes' answers beside the lanes. Result of this run, setup at SS::

    cfg_in_valid (input)                 u_config/_3870_/D                           -178.93
    cfg_in_valid (input)                 u_config/word_address[1]$_SDFFE_PN0P_/D     -89.01
    u_dft/valid_pipe[4]$_SDFF_PN0_/QN    u_skew7/held_word[57]$_DFFE_PP_/D           -39.03

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - L in a 224.208 x 779.760 um box, notch 40.176 x 725.760 um at the south-west
   * - placed standard cells
     - 44,550, 6,717 um2, 15.1% of the free rows
   * - SLVT share
     - 21.8%
   * - WNS, TNS at SS
     - -178.9 ps, -2,637 ps

Diagnosis: the configuration input port feeds about ten levels of the packet engine's
acceptance logic (ready, pending word, address count) behind its 550 ps input budget; and
one DFT valid register drives the held-word enables of all eight skew lines along the
column. Fix for the second (commit 87b50d4): each skew line registers its input beside
itself. The first needs an input skid buffer in front of the packet engine, so that the
port feeds flip-flops only; it is open.

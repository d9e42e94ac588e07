T1: top placed on the planned lane outline
==========================================

The top was synthesized with the lanes as black boxes and placed on an L sized from the
plan's lane outline (90 x 60 um) before the lane had an abstract of its own. RTL of commit
781cec7.

Result at placement: setup missed by 203.5 ps, TNS -29,788 ps. All the worst paths run from
lane 7's register readback to the configuration unit in the north arm::

    u_lane7/reg_rvalid (SDFHx1_ASAP7_75t_L)  u_config/cfg_out_data[11]$_SDFFE_PN0P_/D  -203.54

The die was 198.3 x 572.4 um, 39,568 placed standard cells, 15.4% of the rows.

Diagnosis: the register readback of the southern lanes crosses the whole column, about
520 um, inside one cycle, and a later run of the same floorplan showed lane 5's filter result
missing the DFT's first adder by 56 ps. Fix (commit 959e56c): one register stage each way on
the lane register bus and one register stage in front of the DFT. The top bench passes
unchanged. The next top run uses the placed lane's abstract.

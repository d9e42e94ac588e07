T6: top clock tree with both corners loaded
===========================================

Commit 0f566fe, ``make top-place TOP_THREADS=8`` on the views of lane run L6 (with the
whole-block obstructions of ed21b03), then the clock tree stage with WC and BC loaded.

Routability-driven global placement ran 28 iterations and stopped with ``could not reach
target`` at a weighted congestion of about 1.15. The split and the balance worked as
planned at WC::

    Trunk balance at WC: lane pins clk_core 464.1 ps, clk_half 471.4 ps, top flops clk_core 640.6 ps, clk_half 667.3 ps, SRAM pins 609.5 ps

Hold repair after the tree then found 6,343 endpoints and stopped::

    final |       0 |   11967 |            0 |    +0.9% | -260.999 | -7011.425 | u_corr_regs/gate_open[0]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis: with both corners in one session the generated clk_half takes the slow corner's
latency up to the divider at the fast corner as well, so every path between clk_core and
clk_half showed a hold miss of up to 261 ps that does not exist at FF. Fix: the tree stage
loads the fast corner alone, where hold repair is judged, and global routing skips its
repair (run T7).

The run also shows that the trunk is far over its budget. At WC the lane pins are 464 ps
from the clk_core port against 330 ps planned, and the lanes' flops 639 ps against 600 ps.
A trial on the same placement traced the clk_core path to lane 7::

    112.28  613.77 v u_clock_unit/u_core_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
     71.12  684.89 v clock_core_lane_root/Y (BUFx12f_ASAP7_75t_L)
     ... four BUFx24 levels of about 45 ps ...
    132.69  987.72 v u_lane7/clk_core (pfb_lane)

The ``AO22x2`` mux drives three root buffers and the divider's gate, each root buffer drives
a ``BUFx24``, and the last wire to the lane pin takes 133 ps. clk_half adds the divider's gate
and its own mux, about 110 ps, and the clk_core lane tree was padded by 8 buffers to match.
A shorter trunk needs a strong buffer behind each mux, a hand-placed trunk with its last
buffer at each lane pin, and clk_half taken from the gate as early as possible. Wider buffer
spacing in the tree builder made it worse (a trial at 100 um: 307 to 431 ps at the pins).

L4: first routed lane
=====================

Commit 768585d, ``make lane-final`` after ``make lane-place`` from an empty build folder, 8
threads. The figures are the flow's own: the routed database with its extracted SPEF, at WC
(SS, 0.63 V, 100 C) in the final report, and the mean insertion from the views, each written
in a session with one corner loaded.

The stock tree builder gave clk_core five buffer levels and clk_half three. The balance hook
after the tree padded the clk_half root with two ``BUFx4`` until both mean arrivals met in the
flow's estimate (212.3 ps against 209.1 ps). Hold repair after the tree inserted 2,835 buffers
and global routing 117 more. Global routing ended without overflow and detailed routing with no
violations.

Setup missed on ``eq_data`` only::

    Startpoint: u_gearbox.eq_data[79]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_half)
    Endpoint: eq_data[79] (output port clocked by clk_half)
     1    0.58   11.20   25.50   91.65 ^ clk_half_delay1/Y (BUFx4_ASAP7_75t_L)
     1   22.84   84.04   41.79  133.44 ^ clk_half_delay0/Y (BUFx4_ASAP7_75t_L)
     3    2.19   38.75   68.97  353.25 v u_gearbox.eq_data[79]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.91   12.66   39.92  393.17 v hold5710/Y (BUFx2_ASAP7_75t_R)
     ...  eight hold buffers and the port buffer ...
                 32.39    1.11  748.30 ^ eq_data[79] (out)
                                            -32.71   slack (VIOLATED)

Diagnosis: ``eq_data`` is held 140 ps past the clock inside the lane (the 65 ps ``clk_half``
window at both ends and 10 ps of uncertainty), so hold repair puts about eight ``BUFx2`` on
each output, which take about 280 ps at SS. With 1,400 ps of the 2,000 ps outside, the
window left too little for them. A second finding: the padding ``BUFx4`` drove the tree's
``BUFx24`` root with an 84 ps slope, and in the extracted views clk_half reached its flops
28 ps after clk_core at WC, where the flow's estimate had them equal.

Fixes for the next run: the ``eq_data`` and ``eq_valid`` budget goes to 1,300 ps outside, since the
top's strip from the lane's east edge to the die edge is a few micrometres and keeps 400 ps;
the root is padded with ``BUFx12f``.

.. list-table:: L4
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 44,613, 6,431.7 um2 (61.7% of the core)
   * - SLVT share
     - 11.4%
   * - hold buffers inserted
     - 2,835 after the tree, 117 at global routing
   * - setup at WC, clk_core
     - +14.8 ps (``rst_n`` into the Farrow's valid pipeline)
   * - setup at WC, clk_half
     - -32.7 ps, TNS -184.9 ps (``eq_data``)
   * - global routing overflow, detailed routing violations
     - 0, 0
   * - mean insertion clk_core, WC / TC / BC
     - 174.9 / 140.1 / 120.1 ps
   * - mean insertion clk_half, WC / TC / BC
     - 202.8 / 155.5 / 129.2 ps

Not run on this database: the sign-off command and the own checks.

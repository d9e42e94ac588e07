T10: the top with T9's fixes, routed, and an ECO stage that did not route
=========================================================================

Commit 281d370 for placement and the tree, with the repair change of f40f5f0 (held cells
released for ``repair_design``) in the repair sessions, the views of lane run L6, placement and
tree on 4 threads, detailed routing on 12. The run was placed again from the floorplan, since
the port buffers and the stitch's new rule act at global placement.

Placement and tree
------------------

Placement: 42,895 cells, 14.6% of the rows, SLVT 18.6%, 16 chains of 7,902 top flops with 43
lockup latches, port buffers on ``scan_out`` and ``scan_clk``. Every tap came within 8 ps of its
target at WC (``Tree check: every tap reaches all of its sinks``).

The first slow-corner session stopped in ``repair_design``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_unit/u_half_gate/u_cell/ENA' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net eq_phase

The clock gate is held with the trunk, and its enable is a data net that the resizer wanted to
buffer. The held cells are now released for that repair alone, which leaves clock nets alone,
and the sessions ran through::

    4_2_repair_WC_0      Trunk offset at WC: lane pins clk_core 339.2 ps, clk_half 379.1 ps
                         Clock balance: clock_core_match 2 buffers, arrival 369.9 ps, target 367.1 ps
    4_3_hold_BC_1        Found 3083 endpoints with hold violations. Inserted 2839 hold buffers.
    4_3_hold_BC_shift_1  No hold violations found.
    4_4_repair_WC_1      No hold violations found.

The shift session found nothing to repair, where run T9's sign-off had -77 ps in shift. The
session's loader read the stage's SDC, which holds the functional constraints and with them
``set_case_analysis 0`` on ``scan_clk``, before the shift constraints. With the scan clock held
at 0 no shift path was timed. Each repair session now reads its mode's constraints alone
(``flow/common/load_mode.tcl``).

Global routing had no overflow. Detailed routing ended with 0 violations in 2,000 s. A first
attempt was killed by the kernel at 26 GB, while an ECO trial of 24 GB ran beside it, so the
two must not overlap on this machine.

ECO trial
---------

An ECO stage was tried on the routed database, with the extracted wires read from a SPEF in
each session. A slow-corner session sized the buffer at each lane pin, keeping the lanes' mean
within 6 ps, since the top's flops are balanced to it::

    ECO trim clk_core at WC: built spread 10.1 ps, trimmed spread 1.4 ps, mean moves +5.2 ps
    ECO trim clk_half at WC: built spread 29.2 ps, trimmed spread 20.9 ps, mean moves +2.2 ps

``clk_half`` reaches lane 3 latest (328.6 ps) and lane 7 earliest (299.4 ps), as in run T9
(333.8 and 305.9 ps). Lane 3 cannot be made earlier by its own buffer, so the spread stays
above 10 ps within the mean's limit. The pattern repeats from run to run, so its cause lies in
the routes of that branch, which the estimate before routing does not show (10.3 ps spread on
run T9's estimated wires).

A fast-corner session then applied the sizes and repaired hold in ``func`` (worst +4.8 ps before
the trims, 330 endpoints within the 15 ps margin after them, +15.0 ps after repair), and routed
the 670 changed nets again. The global router routed only those nets, but the detailed router
of this OpenROAD routed every net again on top of the kept wires, although the other nets had
no guides::

    Completing 90% with 1544174 violations.
    Error: checkConnectivity break, net u_ingest/_02886_     (3,085 nets)

An ECO on the routed top therefore costs a full detailed route (about 35 minutes on 12
threads) for each session. The stage was taken out of the flow (commit 94b9c6c). The lane pin
trim stays open in ``signoff/pending`` (``top_clock_tree``), and hold misses after routing go
back to the repair sessions, whose shift session now sees its paths.

Not done
--------

T10 was not finished to GDS and not signed off. Run T11 starts again from T10's tree database
with the corrected repair sessions.

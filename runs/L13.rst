=====================================================
Run L13: the lane of the power rebuild, signed off
=====================================================

Source: commit 24fb645, a clean clone with an empty ``build/`` folder, ``make signoff
SIGNOFF_RECORD="--release --record"``, 2026-12-22 from 21:27; the lane's stages took 21:27 to
22:10 (detailed routing 21 min). The sign-off command refused both flags together
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so the lane's sign-off ran afterwards on the same build with ``--record`` alone.

The clock tree builder took ``BUFx4f`` and ``BUFx6f`` in clusters of up to 24 sinks (study P1,
variant v9): 238 buffers, and the repair after it 3,965 hold buffers.

Sign-off::

    PASS  slack        30 of 30 items passed
    PASS  power        4 of 4 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6306.7 wire_length_um=1.6982e+05 power_mw=23.5 period_ns=1 setup_slack_ns=0.02008 hold_slack_ns=0.01204 timed_endpoints=19364 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS pfb_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

(``lock`` was not applicable: the clone has no locked originals beside it to compare.) Against L11
(release 1.1)::

    figure                    L11                      L13
    power_mw (TT, workload)   27.216                   23.500 (-13.7%)
    setup slack SS (ps)       +12.6                    +20.1
    hold slack (ps)           +10.0 at FF              +12.0 at FF
    cell area (um2)           6,441.8                  6,306.7
    wire length (um)          170,371                  169,817

Own checks on L13 (inside ``make signoff``):

- Hold buffers 4.62% of standard-cell area (L11: 4.46%); SLVT 10.9% of cells (11.0%).
- Scan shift: 2 of 2 chains.
- The lane's clock report: skew 23.6 / 17.8 / 16.1 ps (SS / TT / FF), insertion means
  ``clk_core`` 167.0 / 119.1 / 92.3 ps and ``clk_half`` 203.3 / 153.7 / 125.2 ps. At SS
  ``clk_half`` misses its target, 185.9 ps from L12's views, by 17.4 ps against a tolerance of
  15. The ``clk_half`` root is padded until its mean meets ``clk_core``'s, one ``BUFx12f`` at a
  time; with clusters of 24 the pads came out one step later than with 30. The views that
  the top reads give 199.14 ps, so the top was built against the lane as it is; the miss is
  against a target fixed from L12 before this run.

The routed lane, as ``make lane-final`` draws it:

.. image:: ../doc/images/pfb_lane_L13_routed.png
   :width: 330

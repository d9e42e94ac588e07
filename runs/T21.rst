======================================================================
Run T21: the top of the power rebuild, signed off (with lane run L14)
======================================================================

Source: commit 17cd7f5, a clean clone with an empty ``build/`` folder, 2026-12-23. ``make
lane-abstract`` and ``make top-final`` built both levels (lane 02:37 to about 03:10; the top's
stages to 05:08, detailed routing 50 min 48 s on twelve threads while other work shared the
machine). The make that drove the top was stopped once while the detailed router ran, which
went on to its end alone, and ``make top-final`` then went on from the routed database; no
stage ran twice. ``signoff run --record`` then ran on the lane, and on the top beside the own
checks (``make signoff-top own-checks``). Commit 6a34be4 records their figures in
``runs/signoff.csv``.

What changed against T20
------------------------

Three causes that study S1 (``runs/S1.rst``) read on T20, each with its fix:

- The top's tap trees are built from ``BUFx6f`` and ``BUFx12f`` (``TOP_CTS_BUF_LIST``), where
  the builder had taken ``BUFx4f`` from the lanes' list; the lanes keep ``BUFx4f`` and
  ``BUFx6f`` (commit 78b946b).
- A tap of fewer than four sinks, the SRAM taps among them, stands at the centre of its sinks,
  fed by a buffer at the trunk's column (commits 78b946b and 17cd7f5).
- The fast-corner hold sessions on the global routes, and the ECO's hold steps, hold the nets
  with under 160 ps of setup slack at SS, which the slow-corner session or check before them
  writes (commit 78b946b).

The lane's own clock report takes its insertion targets from L13's views (commit 78b946b).

Sign-off (``--record``)
-----------------------

Lane run L14 gives L13's figures to the last digit (``runs/signoff.csv`` unchanged for the
lane)::

    SIGNOFF PASS pfb_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6306.7 wire_length_um=1.6982e+05 power_mw=23.5 period_ns=1 setup_slack_ns=0.02008 hold_slack_ns=0.01204

Top::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  power        5 of 5 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 455 s
    PASS  drc          3 of 3 items passed, 1819 s
    figures: ... synth_cells=41885 cell_area_um2=7174.7 wire_length_um=5.7331e+05 power_mw=269.64 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.001237 timed_endpoints=37517 exceptions=16 excepted_endpoints=380 max_delays_ns=1.5
    SIGNOFF PASS pfb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Release run
-----------

Commit 6a34be4 adds T21's and L14's figures to ``runs/signoff.csv`` and nothing else. The clean
clone was moved to it once its build was done, and ``make signoff SIGNOFF_RECORD=--release``
ran there (05:41 to 06:27): it rebuilt no stage, both levels passed with the record item
comparing every figure::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pfb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and ``make`` ended with status 2, since the own checks miss flat setup at SS (-2.0 ps) and the
top's own clock targets, as in the ``--record`` run.

``make handoff`` on the same build then ended without error; its check passed all twelve level,
mode and corner cases (``PASS hand-off timing``) against the project's own timing.

Against T20's three misses::

    item                         T20                              T21
    setup/func/SS                -119.45 ps (cfg_out_ready)       0 ps (lockup latch borrowing, as T19)
    output_setup/func/SS         -23.5 ps (port_open)             +110.4 ps (port_open to cfg_in_ready)
    slew/func/TT                 83.466 ps, 37 of 7947 over 60    52.788 ps (answer_data[57]), 0 over

Hold: +24.8 / +12.6 / +1.7 ps at SS / TT / FF in func, +26.0 / +12.6 / +1.2 ps in shift
(the FF figures on a DFT register pair and on an ingest shift path). IR drop 0.458% on each
rail. Clock port skew and every other item passed.

Power on the sign-off workload (TT)::

    T19 (release 1.1)   319.77 mW
    T20                 267.76 mW
    T21                 269.64 mW   (-15.7% on T19; target 287.8 mW)

``make power-breakdown-top`` on this build after the release run (total equal to the sign-off
figure), the groups that moved against T20 and T19 (``runs/T20.rst`` holds every group)::

    top, mW at TT          T19      T20      T21     full traffic T21
    clock taps clk_core   10.034    4.285    5.956    5.957
    clock taps clk_half    0.480    0.398    0.474    0.478
    clock tree clk_adc     1.550    0.678    1.007    1.007
    register clock pins    8.973    9.153    8.975    8.958
    SRAM skew lines       60.218   44.269   44.269   54.629
    lanes                217.727  188.002  188.002  199.856
    total                319.772  267.758  269.643  297.732

The 1.9 mW over T20 is the top's tap trees of ``BUFx12f`` in place of ``BUFx4f``; the flops'
clock pins draw 0.18 mW less on the sharper edges.

Own checks (``make own-checks``, T21's build)
---------------------------------------------

- Hold buffers: lane 4.62%, top 4.69% of standard-cell area; SLVT 10.9% and 14.8% of cells.
- Scan shift: 2 of 2 lane chains, 16 of 16 top chains; exception proof and four-state run
  passed.
- Flat timing: **setup at SS in func misses by 2.0 ps** at one endpoint,
  ``u_config/cfg_out_data[27]`` from ``cfg_out_ready`` (the sign-off command, which times the
  top on the lane's views, meets it); every other corner and mode passes; flat hold +19.2 /
  +12.6 / +1.7 ps in func and +23.0 / +12.6 / +1.2 ps in shift at SS / TT / FF.
- The lane's clock report passes every figure (clk_half insertion mean 203.3 ps at SS against
  the re-based 184 to 214).
- The top's clock report at SS: trunk 293.9 to 300.0 ps (clk_core); clk_core lane pins within
  6.1 ps, clk_half within 10.6 ps (a miss, against 10); domain skew 69.3 ps clk_core, 83.4 ps
  clk_half; SRAM lead 21.6 to 32.2 ps (17.9 to 29.4 ps at FF, every SRAM ahead of its
  registers, where T20's profile SRAM came 7.4 ps after them); top flops against the lanes'
  mean -20.3 to +49.0 ps (clk_core, the latest ``scan_lockup_15_44``) and -41.8 to +41.5 ps
  (clk_half, the latest ``scan_lockup_5_17``), against 20. At TT and FF the lane pins pass
  (clk_half within 9.7 and 9.2 ps); the latest clk_core flop misses by 26.5 and 27.5 ps.

The hold sessions' nets
-----------------------

The slow-corner session on the global routes wrote 5,308 nets with under 160 ps of setup slack
at SS; the fast-corner sessions held them and inserted 12 (func) and 43 (shift) hold buffers,
leaving ``u_config/state[6]`` at +1.8 ps of hold at FF on the global routes. A run of the same
commit in a working copy, whose sessions gave the same counts, was judged there at SS, TT and
FF in both modes (``make top-judge``): setup -1.4 ps at SS at one endpoint, every other figure
met, clk_half lane pins within 9.0 ps at SS. On the
routed database the ECO found func hold met (+1.7 ps) and mended shift hold at FF (-7.0 ps,
three buffers), with setup at SS unchanged at 0.0 ps in its checks; its route step ended with
no violation.

Detailed routing
----------------

::

    pass   violations
    0        19,855
    1         3,421
    2         2,479
    3            50
    4 to 7    3, 2, 2, 0

50 min 48 s (T20: 37 min). The working-copy run of the same commit had the same counts; its ECO
route was stopped by the machine's memory (the kernel killed it at 25 GB while this run's
detailed routing took as much), so two detailed routings of the top do not fit side by side on
this machine.

Layout
------

.. image:: ../doc/images/pfb_top_T21_routed.png
   :width: 120

T17: T16's repaired global routes routed; the top passes the sign-off command's slack and electrical items
=========================================================================================================

Run T17 is detailed routing and the rest of the flow from run T16's repaired global routes
(``5_1_grt.odb`` of commit cb18dd3, on the lane views of run L9), then the sign-off command
and the own checks at commit e2559d6. Commit e2559d6 adds the ECO stage on the routed
database, which found nothing to mend here (below), so the routed database is the one that
the flow of cb18dd3 writes. This is an incremental build in the build folder that run T16
left, not a build from a clean checkout: the lane, the top's synthesis, placement, tree and
global routes are T16's products, reused because their inputs' content had not changed.
Detailed routing on 12 threads, sessions on 4.

Detailed routing
----------------

``make top-final`` read the same ``5_1_grt.odb`` as T16 (byte for byte the copy kept from
that run) and repeated T16's first pass exactly (17,985 violations). It finished this time,
alone on the machine, in 1 h 51 min (peak 26.9 GB)::

    pin access                      4 min 21 s
    iteration 0     17,985 violations   38 min
    iteration 1      3,018              36 min
    iteration 2      1,993              15 min
    iteration 3         37               7 min
    iterations 4 to 6   7, 6, 6          6 min
    iteration 7          0               2 min

Run T14 routed in 42 min in all. Its counts per pass were not kept, so where the extra time
goes cannot be compared. In T17's first two passes three of the ten progress steps took
6 to 10 minutes each, and the others about a minute. Where the violations of those passes
stood was not recorded, since the router writes its violation file only from the fifth pass
on. The placement's densest 10 um bins (60 to 66% of their area in cells, 1,200 to 1,550
pins) lie in the spine west of the skew-line SRAMs of ``u_skew3`` and ``u_skew4`` (x 50 to
80 um, y 290 to 480 um) and beside ``u_skew0`` (y 670 to 720 um), where the SRAMs' input
pins on their west edges gather up to 62 hold buffers in a bin. That these bins are what
makes the passes slow is a guess that this run does not test.

The sign-off command
--------------------

A partial run first (``--only slack,electrical,clocks``, its own ``--out``) passed
electrical, 13 of 13. Slack failed only on the pending row: "nothing fails under the pending
row pfb_top:slack: remove the row". Commit e2559d6 removes that row, and the full run with
``--record`` at that commit::

    SIGNOFF PASS pfb_top

The worst slacks from the sign-off command's reports (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +11.8
     - +119.7
     - +174.2
     - +30.6
     - +13.5
     - +0.9
   * - shift
     - +583.5
     - +532.6
     - +502.7
     - +30.6
     - +13.5
     - +0.9

Two paths at each corner in func and shift report 0.0 ps of setup slack: they end on the
scan lockup latches ``scan_lockup_0_2`` and ``scan_lockup_1_6`` from ``u_ingest`` flops, and
borrow time through the open latch. The setup figures above leave those two paths out.

ECO on the routed database
--------------------------

The ECO stage (``flow/common/eco.tcl``, commit e2559d6) times the routed database on the
final report's extraction. Its setup check at SS gave hold +30.6 ps in both modes, and its
hold session at FF in func gave +0.9 ps: the sign-off command's figures to the
picosecond. With the first setting of 3 ps of margin it found four endpoints (the worst
``dft_in_data[125]``) and inserted four hold buffers (FF hold then +4.1 ps, setup at FF
unchanged). Its route step would then have had to route the whole top again in a new
session (below). Sign-off passes without them, so the stage was stopped before that step,
and the committed stage runs with no margin. Run again that way, it found no endpoint under
0 ps, added no cell and wrote nothing.

Tried on the lane's routed database (a scratch copy, with a margin of 14 ps to force a
change), the hold step inserted 26 buffers and moved no other cell. The route step destroyed
the wires of their 52 nets. A first try beside the top's routing was stopped to keep memory
for it. Alone on 4 threads, the detailed router then worked through the whole lane in a new
session:

- pin access for every cell again, 10 min;
- iteration 0, 17 min, 55 violations;
- iteration 1, 15 min, 20 violations;
- iteration 2, 20 violations;
- iteration 3, 5 violations.

In the fourth it stopped with ``[ERROR DRT-1231] Pin eq_data\[63\]$_DFFE_PP_/SE does not
have access point``, a scan-enable pin on a net that the ECO had not touched, after about
an hour. This is the trap that the sign-off command's notes on closing describe: the
remedy is to destroy that net's wires as well and route again, which the stage does not do
yet. So the route step fails as committed, and on a routed database each of its
iterations costs about as long as a routing pass.

The setup check was seen to fail once on a
bad input: with a lane SDC whose clk_core period is 950 ps and a baseline of 0 ps, it
stopped with "eco: setup -901.6 ps at WC is below -1.0 ps".

Own checks
----------

Run at commit e2559d6 on this database. ``make xcheck``, ``make exception-proof``,
``make scan-shift-lane`` and ``make scan-shift-top`` (16 of 16 chains) passed. ``make
reports`` ended with status 2: its cell mix, hold-buffer and flat-timing parts passed, and
the top's clock report failed on the figures below.

- Cell mix: SLVT 17.0% of the top's cells (limit 28%).
- Hold buffers: 4.47% of the top's standard-cell area (limit under 8%).
- Flat timing, every lane's SPEF on its instance, both modes: setup met at SS, TT and FF;
  hold +30.6 / +13.5 / +0.9 ps at SS / TT / FF in both modes, the same as the top's own
  timing. The specification's flat hold at TT passes.
- Own clock report on the extraction (``build/reports/pfb_top/clock_*.txt``), SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - SS
     - TT
     - FF
     - T15 at SS
   * - clk_core lane pins, spread
     - 10 ps
     - 9.6
     - 8.4
     - 7.7
     - 13.7
   * - clk_half lane pins, spread
     - 10 ps
     - 10.4 (miss)
     - 9.8
     - 9.3
     - 14.3
   * - trunk to the lane pins, clk_core
     - 330 ps
     - 287.2 to 296.8
     -
     -
     - 304.2 to 318.0
   * - clk_half minus clk_core at the lane pins
     - within 30 ps
     - +4.5 to +18.5
     -
     -
     - -7.2 to +5.7
   * - top clk_core flops against the lanes' mean
     - within 20 ps
     - -19.9 to +50.4 (miss)
     - -19.6 to +32.7 (miss)
     - -18.7 to +25.6 (miss)
     - -26.7 to +51.7
   * - top clk_half flops against the lanes' mean
     - within 20 ps
     - -53.1 to +38.0 (miss)
     - -37.6 to +13.7 (miss)
     - -28.8 to +3.9 (miss)
     - -31.0 to +45.4
   * - domain skew, clk_core / clk_half
     - 100 ps
     - 70.3 / 91.0
     - 52.3 / 51.2
     - 44.4 / 37.1
     - 78.4 / 76.4
   * - largest SRAM clock lead
     - 35 ps
     - 30.2
     - 26.8
     - 24.8
     - 53.9
   * - insertion max, clk_core / clk_half / clk_adc
     - 600 / 710 / 350 ps
     - 517.1 / 542.2 / 231.6
     -
     -
     - 537.8 / 556.2 / 230.2

The report now names the earliest and the latest top flop. The latest clk_core and clk_half
sinks are scan lockup latches, ``scan_lockup_5_18`` (+50.4 ps at SS) and
``scan_lockup_8_25`` (+38.0 ps). The earliest clk_half sink is
``u_corr_regs/corr_out[8]`` (-53.1 ps at SS), and the earliest clk_core sink is
``reg_wdata[117]`` (-19.9 ps). Both late latches sit at the far end of the trees of small
taps. ``scan_lockup_8_25`` is the only sink on one of the two leaves of the clk_half tap
``clock_half_region_3``. That tap's root has nine padding buffers, set to bring the tap's
mean to the lanes' mean. ``scan_lockup_5_18`` hangs on the leaf ``clkbuf_leaf_22`` of
``clock_core_region_1`` (23 sinks), 40 um south of that tree's first buffer. So the spread
inside each tap's own tree decides this figure, and padding a tap's root moves only its
mean. Whether the lockup latches, which carry no functional data, should count against the
20 ps target was not looked at. The domain skews, which the specification requires, pass
at every corner.

Hand-off views
--------------

``make handoff`` then ran on this build in 20 min and ended with status 0: 24 files for
both levels with ``build/handoff/MANIFEST.txt``. The lane's views came out with the same
content and kept their dates, so nothing of the top was built again; the top's routed
database is byte for byte the one signed off. The manifest names checkout 170491c as
"dirty": the only uncommitted change was this record's text.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - T15 (release 1.0)
     - T14 (partial run)
     - T17
   * - setup, SS, func
     - -14.9 ps (``cfg_out_ready``)
     - -17.8 ps (``cfg_in_data``)
     - +11.8 ps
   * - hold, FF, func / shift
     - -9.9 / -9.9 ps
     - -1.1 / -2.1 ps
     - +0.9 / +0.9 ps
   * - pins over 320 ps of slew, SS
     - 73
     - 0
     - 0
   * - verdict
     - SIGNOFF OPEN
     - partial run, no verdict
     - SIGNOFF PASS

Not done in this run
--------------------

- The build is incremental. A clean ``make signoff`` from a fresh clone, with ``build/`` on
  an empty folder, has not been run on commit e2559d6 or later. That run and the
  ``--release`` run are what would close the top.
- The ECO route step has not routed a change to the end on any database. On the lane it
  stopped on DRT-1231 after an hour (above).
  A later change of the step (no non-default rule on the clock nets while it routes, and a
  second routing past DRT-1231) routed the same lane change with no violation
  (``eco_route.rst``).

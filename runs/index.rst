==========
Flow runs
==========

One row per run that decided something. Slack figures are setup at the SS corner (WC
libraries, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Up to placement
they come from the flow's own timer with ideal clocks and estimated wires; for routed runs
they come from the sign-off command where a row says so, else from the flow's final report
with the extracted SPEF. Hold is the worst at SS, TT and FF from the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 12 10 10 8 10 10 18

   * - run
     - level
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2), cells
   * - L1
     - lane
     - a413f40, TAPS 4
     - placement
     - +4.0
     - 0
     - not judged
     - not routed
     - not routed
     - 6,222, 42,073
   * - T1
     - top
     - 781cec7, planned lane outline
     - placement
     - -203.5
     - -29,788
     - not judged
     - not routed
     - not routed
     - 5,709, 39,568
   * - L2
     - lane
     - 65a957e, TAPS 3
     - placement
     - +29.7
     - 0
     - not judged
     - not routed
     - not routed
     - 5,923, 40,068

   * - L3
     - lane
     - 25b2378, TAPS 3
     - placement
     - +30.0
     - 0
     - not judged
     - not routed
     - not routed
     - 5,982, 40,252

   * - T2
     - top
     - 25b2378, lane views of L3
     - placement
     - -178.9
     - -2,637
     - not judged
     - not routed
     - not routed
     - 6,717, 44,550

   * - T4
     - top
     - 97cab12, lane views of L3
     - placement
     - -124.8
     - -872
     - not judged
     - not routed
     - not routed
     - 6,927, 45,826

   * - L4
     - lane
     - 768585d
     - GDS
     - -32.7 (flow)
     - -184.9
     - not run
     - 0
     - 0
     - 6,432, 44,613

   * - L5
     - lane
     - 768585d and changes, ``eq_data`` at 1,300 ps
     - GDS
     - -9.7 (flow)
     - -22.9
     - not run
     - 0
     - 0
     - 6,442, 44,750

   * - L6
     - lane
     - 0f566fe, views ed21b03
     - sign-off, SIGNOFF PASS
     - +12.6 (sign-off)
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 6,442, 44,748

   * - T5
     - top
     - db5d534 and changes, early lane views
     - placement, clock tree trial
     - +10.1 (functional)
     - see record
     - not judged
     - not routed
     - not routed
     - 6,381, 42,822

   * - T6
     - top
     - 0f566fe, views of L6
     - clock tree, stopped (RSZ-0060)
     - see record
     - see record
     - not judged
     - not routed
     - not routed
     - see record

   * - T7
     - top
     - d31deb5, views of L6
     - sign-off, SIGNOFF FAIL
     - -432 (sign-off)
     - see record
     - -804 at FF
     - 0
     - 0
     - 7,312, 50,663

   * - L7
     - lane
     - 3c76cd6, placement of L6
     - views; identical to L6
     - +12.6 (as L6)
     - 0
     - as L6
     - 0
     - 0
     - as L6

   * - T8
     - top
     - 8ecd6b5 to c4c2da8, views of L6
     - clock tree trial, not routed
     - see record
     - see record
     - not judged
     - not routed
     - not routed
     - see record

   * - T9
     - top
     - c4c2da8 to aa0400f, views of L6
     - sign-off, SIGNOFF FAIL
     - met (sign-off)
     - 0
     - -77 in shift at SS
     - 0
     - 0 (router)
     - 7,085, 47,637

   * - T10
     - top
     - 281d370 and the repair change of f40f5f0, views of L6
     - routed, ECO trial; not signed off
     - see record
     - see record
     - shift not repaired (see record)
     - 0
     - 0 (router)
     - see record

   * - T11
     - top
     - T10's tree, sessions of 94b9c6c, views of L6
     - sign-off, SIGNOFF FAIL
     - -27.9 (sign-off)
     - -616
     - -34 in shift at SS
     - 0
     - 0 (router)
     - 7,083, 47,158

   * - T12
     - top
     - T10's placement, tree of c1acb8e, sessions of 94b9c6c, views of L6
     - routed, own clock report only
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (router)
     - see record

   * - T13
     - top
     - 74534db from global placement, views of L6
     - sign-off, SIGNOFF FAIL
     - -13.1 (sign-off)
     - -69
     - -38.5 in shift at FF
     - 0
     - 0 (router)
     - 7,187, 48,662

   * - T14
     - top
     - T13's placement, flow of fde282a from the tree, views of L6
     - routed, partial sign-off run (slack, electrical, clocks, IR)
     - -17.8 (sign-off)
     - -132
     - -2.1 in shift at FF
     - 0
     - 0 (router)
     - 7,235, 48,396

   * - L8
     - lane
     - clean checkout of a86d609 (release 1.0)
     - sign-off, SIGNOFF PASS
     - +12.6 (sign-off)
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 6,442, 44,748

   * - T15
     - top
     - clean checkout of a86d609 (release 1.0), views of L8
     - sign-off, SIGNOFF OPEN
     - -14.9 (sign-off)
     - -129
     - -9.9 at FF
     - 0
     - 0 (router)
     - 7,136, 48,166

   * - L9
     - lane
     - a8fa222, empty build folder
     - sign-off, SIGNOFF PASS
     - as L8 (sign-off)
     - 0
     - as L8
     - 0
     - 0
     - as L8

   * - T16
     - top
     - cb18dd3 (bda5fdd to the tree), views of L9
     - global routes repaired and judged; detailed routing ended unfinished by the landing
     - -2.2 (own timer, global routes)
     - -5
     - +4.9 in shift at FF (own timer, global routes)
     - 0
     - not routed
     - not routed
   * - T17
     - top
     - T16's global routes (cb18dd3); sign-off and own checks at e2559d6
     - routed; ECO stage found nothing to mend; sign-off run with ``--record``
     - +11.8 (sign-off)
     - 0
     - +0.9 at FF in both modes (sign-off)
     - 0
     - 0 violations (router); sign-off DRC in the T17 record
     - 7,242, 48,443
   * - L10
     - lane
     - f258125, clean checkout (``make signoff``)
     - sign-off, SIGNOFF PASS; ``--release`` passed
     - +12.6 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - as L8
   * - T18
     - top
     - f258125, clean checkout (``make signoff``), views of L10
     - sign-off, SIGNOFF PASS (29 passed)
     - +11.8 (sign-off)
     - 0
     - +0.9 at FF in both modes (sign-off)
     - 0
     - 0 violations (router); sign-off DRC clean
     - as T17
   * - L11
     - lane
     - 435b22a, clean checkout (``make lane-abstract``); sign-off at 4960778 (release 1.1)
     - sign-off, SIGNOFF PASS with ``--release`` (28 passed)
     - +12.6 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - as L8
   * - T19 (attempt)
     - top
     - T19's build; sign-off at def6da6
     - sign-off, SIGNOFF FAIL on levels and record (a lane GDS merged again after the lane's
       run; power 102.04 mW without the lanes); led to the GDS merge fix
     - 0.0 (sign-off)
     - 0
     - +0.9 at FF (sign-off)
     - 0
     - DRC clean
     - as T17
   * - T19
     - top
     - 435b22a, clean checkout (``make top-final``), views of L11; sign-off and hand-off at
       4960778 (release 1.1)
     - sign-off, SIGNOFF PASS with ``--release`` (30 passed); hand-off and its check passed
     - 0.0 (sign-off, latch borrowing); +11.0 without borrowing (flat)
     - 0
     - +0.9 at FF in both modes (sign-off)
     - 0
     - 0 violations (router, 34 min); sign-off DRC clean
     - as T17
   * - P1
     - lane
     - d8b8cd2, L11's placement; the clock tree stage alone, twelve variants
     - clock tree (study)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - tree power 6.23 mW (L11) to 2.27 to 2.45 mW on the estimate
   * - L12
     - lane
     - 6b581a8, small-buffer tree in clusters of 30
     - sign-off, SIGNOFF FAIL on clocks (three clock pins 60.352 ps at TT) and record
     - +23.9 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,287, 44,292; power 23.379 mW
   * - P2
     - top
     - 6b581a8 and 24fb645's gate, views of L11; to the clock tree stage
     - clock tree (study)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - SRAM taps 185 to 192 ps late with ``ICGx1``, within 7.5 ps with ``ICGx8DC``
   * - L13
     - lane
     - 24fb645, clean clone (``make signoff``); sign-off with ``--record``
     - sign-off, SIGNOFF PASS (26 passed); power 23.500 mW
     - +20.1 (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,307; 238 clock buffers
   * - T20
     - top
     - 24fb645, clean clone (``make signoff``), views of L13; sign-off with ``--record``
     - sign-off, SIGNOFF FAIL on slack (setup -119.45 ps at SS from ``cfg_out_ready``) and
       clocks (slew 83.5 ps at TT, 37 pins); power 267.76 mW
     - -119.4 (sign-off)
     - -9,989 (sign-off, 171 endpoints)
     - +1.9 at FF (sign-off)
     - 0
     - 0 violations (router, 37 min); sign-off DRC clean
     - 7,083; 49,307 placed cells
   * - S1
     - top
     - T20's databases, 24fb645's build; tree stages of 78b946b and 17cd7f5 on T20's placement
     - probes and clock tree stages (study)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - worst flop clock edge after the lockup latch 68.2 to 42.5 ps at TT (estimate) with ``BUFx12f`` taps; profile SRAM lead at FF -16.4 to +6.3 ps
   * - T21 working copy
     - top
     - working copies of 78b946b, then 17cd7f5, on T20's build from the tree stage on
     - global routes judged (``make top-judge``); not signed off
     - 78b946b: lane 6's clk_half pin 35 ps late at SS, run stopped in detailed routing; 17cd7f5: -1.4 at SS (judge)
     - not judged
     - 17cd7f5: +1.8 at FF (judge)
     - not judged
     - 17cd7f5: detailed routing as T21's counts; the ECO route killed out of memory beside T21's routing
     - not measured
   * - L14
     - lane
     - 17cd7f5, clean clone; sign-off with ``--record``
     - sign-off, SIGNOFF PASS (26 passed); power 23.500 mW, L13's figures to the last digit
     - +20.1 (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,307 (as L13)
   * - T21
     - top
     - 17cd7f5, clean clone, views of L14; sign-off with ``--record`` (commit 6a34be4)
     - sign-off, SIGNOFF PASS (28 passed); power 269.64 mW; clock slew 52.8 ps at TT
     - 0 (sign-off, lockup borrowing); flat -2.0 at SS func
     - 0 (sign-off)
     - +1.2 at FF (sign-off)
     - 0
     - 0 violations (router, 50.8 min); sign-off DRC clean
     - 7,175
   * - T22 working copy
     - top
     - working copy of 76e898d, then with hold at held endpoints (832dce2), on T21's build from the tree stage on
     - global routes judged (``make top-judge``); not routed
     - 0 at SS (lockup borrowing), ``cfg_out_data[27]`` +13.8 (judge)
     - not judged
     - 76e898d: -3.7 (func) and -1.4 (shift) at FF; 832dce2: +5.5 and +5.1 at FF (judge)
     - not judged
     - not routed
     - not measured
   * - L15
     - lane
     - clean clone, 7079099 to a497b79 (inputs as L14); sign-off with ``--record``
     - sign-off, SIGNOFF PASS (26 passed); L14's netlist, views and figures
     - +20.1 (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,307 (as L13)
   * - T22
     - top
     - clean clone, a497b79 to 832dce2 (stage by stage, ``runs/T22.rst``), views of L15; sign-off with ``--record``
     - sign-off, SIGNOFF PASS (28 passed); power 269.63 mW; own flat timing met at every corner
     - 0 (sign-off, lockup borrowing); flat +10.3 at SS func without borrowing
     - 0 (sign-off)
     - +2.3 at FF (sign-off)
     - 0
     - 0 violations (router, 34.2 min); sign-off DRC clean
     - 7,178
   * - L16
     - lane
     - clean clone, 761928d (``clk_half`` with waveform {0 500}); sign-off with ``--record``
     - sign-off, SIGNOFF PASS (26 passed); every figure as L15
     - +20.1 (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,307 (as L13)
   * - T23 first
     - top
     - clean clone, 32c9bac (skew-line restart, divider in the reset hold, ``clk_half`` on edges 1, 2 and 5), views of L16; sign-off with ``--record``
     - sign-off, SIGNOFF FAIL on clock slew (111.63 ps at TT at one register left on an upper tree level); 27 passed
     - 0 (sign-off, lockup borrowing)
     - 0 (sign-off)
     - +0.2 at FF (sign-off)
     - 0
     - 0 violations (router, 43.1 min); sign-off DRC clean
     - 7,291; 42,968 synthesized
   * - T23
     - top
     - T23's routed database, ECO stage again at 7b14937 (the register moved to a leaf buffer); sign-off with ``--record``, then ``--release`` at b0fbed1 (release 1.4)
     - sign-off, SIGNOFF PASS (28 passed); power 270.06 mW; clock slew 41.6 ps at TT; own flat setup at SS func -17.7 (a miss)
     - 0 (sign-off, lockup borrowing); flat -17.7 at SS func
     - 0 (sign-off)
     - +0.2 at FF (sign-off)
     - 0
     - 0 violations (ECO route); sign-off DRC clean
     - 7,291
   * - L17
     - lane
     - L16's routed database, views written again at bd5f200 (check arcs as tables over the input slew, with the derates); sign-off with ``--record`` at c6aa88b
     - sign-off, SIGNOFF PASS (26 passed); every figure as L16; on T23's database the new views make the sign-off command's top timing miss setup at SS by 18.4 ps on the path that the flat timing missed by 17.7
     - +20.1 (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,307 (as L13)
   * - T24
     - top
     - the clone of T23, bd5f200 (views of L17), from synthesis; sign-off with ``--record`` at c6aa88b, then ``--release`` at 7237bea (release 1.5)
     - sign-off, SIGNOFF PASS (28 passed); power 270.15 mW; own flat timing met at every corner and mode (SS func +6.1 without borrowing, the paths into the lanes +56.9)
     - 0 (sign-off, lockup borrowing); flat +6.1 at SS func
     - 0 (sign-off)
     - +0.04 at FF (sign-off, shift)
     - 0
     - 0 violations (router, 37.3 min; ECO route); sign-off DRC clean
     - 7,326; 42,968 synthesized
   * - T25
     - top
     - T24's routed database, ECO stage again at 8d27639 and 9ec41d7 (the lane pins' last buffers in another threshold-voltage flavour); sign-off with ``--record`` at 9ec41d7
     - sign-off, SIGNOFF PASS (29 passed) at 9ec41d7, after a first pass at 8d27639 failed LVS (wells: the ECO route step left out the fill cells); power 270.16 mW; lane pins within 4.2 ps (clk_core) and 3.2 ps (clk_half) at SS, 4.8 and 7.2 ps at FF (T24: 10.8 and 13.3 at SS); own flat timing met at every corner and mode
     - 0 (sign-off, lockup borrowing); flat +6.0 at SS func
     - 0 (sign-off)
     - +0.04 at FF (sign-off, shift)
     - 0
     - no routing change; sign-off DRC clean
     - 7,326; 42,968 synthesized

Run T3 (commit 87b50d4) was stopped in global placement once the configuration input buffer
of commit 97cab12 was ready, since T4 carries both fixes.

Records: ``L1.rst``, ``T1.rst``, ``L2.rst``, ``L3.rst``, ``T2.rst``, ``T4.rst``, ``L4.rst``,
``L5.rst``, ``L6.rst``, ``T5.rst``, ``T6.rst``, ``T7.rst``, ``L7.rst``, ``T8.rst``, ``T9.rst``, ``T10.rst``, ``T11.rst``, ``T12.rst``, ``T13.rst``, ``T14.rst``, ``T15.rst`` (with L8), ``T16.rst`` (with L9), ``T17.rst``, ``T18.rst`` (with L10), ``T19.rst`` (with L11), ``P1.rst``, ``L12.rst``, ``P2.rst``, ``L13.rst``, ``T20.rst``, ``S1.rst``, ``T21.rst`` (with L14), ``T22.rst`` (with L15), ``T23.rst`` (with L16), ``T24.rst`` (with L17), ``T25.rst`` (T24's layout, with L17), and
``ir_grid.rst`` for the top's power grid, ``eco_route.rst`` for the ECO stage's route step on
a copy of the lane. The sign-off command's recorded figures are
in ``signoff.csv``.

=====================================================================
Run T22: the flow's clean-ups and the flat setup miss (with lane L15)
=====================================================================

Source: a clean clone with an empty ``build/`` folder, 2026-12-23, that moved forward while
it built. ``make lane-abstract`` started at commit 7079099 at 07:05 and stopped in the lane's
tree stage on the pad step (below); the clone moved to a497b79, and ``make lane-abstract`` then
``make top-final`` ran from 07:22 (lane done 07:48, top 09:21). While the top built, the
clone moved to 76e898d's successors up to 832dce2: the first moves came before the top's
synthesis; 832dce2 came while the first repair session before routing ran, and changes only
what the sessions after global routing and the ECO do (hold at held endpoints), which had
not yet started. No stage ran with a file that changed after it started. The commits after
832dce2 change no stage input. ``signoff run --record`` ran on the lane at 09:07, and on the
top beside the own checks (``make -k -j2 signoff-top own-checks``) from 09:25 to 09:56.
Detailed routing ran on twelve threads with no other heavy work on the machine.

What changed against T21
------------------------

- The port hold-buffer strip after global routing follows a chain of hold buffers to its end.
  It counted a net's pins where it meant its loads, so it stopped after the first buffer of a
  chain; on T21 the second of two on ``cfg_out_ready`` (``hold13121``, 15.8 ps at SS) stayed,
  and the own flat setup at SS missed by 2.0 ps at ``u_config/cfg_out_data[27]``. T22's strip
  removed 421 buffers where T21's removed 163. (commit 7079099)
- Hold at held endpoints: after the fast-corner hold repair that keeps off the setup-critical
  nets, a miss left on held nets is repaired once more at its register pin with plain buffers,
  where that pin has 80 ps of setup slack at SS. With the strip whole and no such step, a run of
  the same flow in a working copy left ``u_config/state[6]`` at -3.7 ps and
  ``u_config/buffer_count[0]`` at -3.1 ps of hold at FF on the global routes, both fed from the
  configuration ports through held nets (pins at 170.7 and 158.0 ps of setup slack at SS).
  (commit 832dce2)
- The flow's own repair and ECO sessions set the flow's dont-use list, the hold cells
  excepted: T22's top has no ``NAND2x1p5`` and no scan flop resized above ``SDFHx1``/``SDFLx1``
  (T21: two and eight). (commit 7079099)
- Root pads take their first step from the pad cell measured in place, the second of two
  trial pads in a chain: 15.7 ps (taps, ``clock_core_match``), 15.8 ps (scan entry, the lane's
  ``clk_half``) at SS, where 25 ps had been assumed. The first version measured the first pad,
  which on the lane's ``clk_half`` port made the root 3.2 ps faster and stopped the tree stage
  at 7079099. The scan entry now releases the column chain's first buffer while it pads,
  since the trial pad goes in ahead of it. Every pad count came out as in T21 (the lane's
  ``clk_half`` 5 buffers to 214.0 ps against 206.8; ``clock_core_match`` and the scan entry
  none). (commits 7079099, 76e898d, a497b79)
- ``repair_design``'s command is taken from the flow's ``repair_design_helper`` with the wire limit added, one
  procedure holds the setup-critical nets around each hold repair, and the last ECO checks
  write no list that nothing reads. (commit 7079099)
- The top's detailed router writes its violations after every pass, and ``make
  drt-passes-top`` reads them (below).

Lane run L15 repeats L14: the same netlist and views, SPEF equal but for its date.

Sign-off (``--record``)
-----------------------

Lane::

    SIGNOFF PASS pfb_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6306.7 wire_length_um=1.6982e+05 power_mw=23.5 period_ns=1 setup_slack_ns=0.02008 hold_slack_ns=0.01204

Top::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  power        5 of 5 items passed, 345 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  drc          3 of 3 items passed, 1599 s
    figures: ... synth_cells=41885 cell_area_um2=7177.6 wire_length_um=5.7342e+05 power_mw=269.63 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.002299 timed_endpoints=37517 exceptions=16 excepted_endpoints=380 max_delays_ns=1.5
    SIGNOFF PASS pfb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Against T21::

    item                      T21                               T22
    setup/func/SS             0 ps (lockup latch borrowing)     0 ps (lockup latch borrowing)
    output_setup/func/SS      +110.4 ps                         +101.1 ps (port_open to cfg_in_ready)
    hold/func SS / TT / FF    +24.8 / +12.6 / +1.7 ps           +24.5 / +14.4 / +2.4 ps
    hold/shift SS / TT / FF   +26.0 / +12.6 / +1.2 ps           +25.8 / +14.4 / +2.3 ps
    slew/func/TT              52.788 ps                         49.373 ps (answer_data[57]), 0 of 7947 over 60
    power (TT, workload)      269.643 mW                        269.634 mW
    cell area                 7,174.7 um2                       7,177.6 um2
    IR drop                   0.458%                            0.458%

The worst hold at FF is a DFT register into a skew-line data register in func and the same
ingest shift path as T21 in shift. The commit that adds this record also records these
figures in ``runs/signoff.csv``.

Release run (release 1.3)
-------------------------

Commit df2db5c adds this record's figures to ``runs/signoff.csv``. The clone was moved to it
once its build was done, and ``make signoff SIGNOFF_RECORD=--release`` ran there (10:03 to
10:37): it rebuilt no stage, and both levels passed with the record item comparing every
figure::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pfb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make`` ended with status 2, from the top's own clock report alone. ``make handoff`` was not
run on this build.

Own checks (``make own-checks``, T22's build)
---------------------------------------------

- **Flat timing passes at every corner in both modes.** Setup at SS in func: the worst
  endpoint without time borrowing is ``u_config/cfg_out_data[28]`` at +10.3 ps (T21: -2.0 ps at
  ``cfg_out_data[27]``). Flat hold +18.7 / +12.7 / +2.4 ps in func and +22.7 / +14.4 / +2.3 ps
  in shift at SS / TT / FF.
- Hold buffers: lane 4.62%, top 4.68% of standard-cell area; SLVT 10.9% and 14.7% of cells.
- Scan shift: 2 of 2 lane chains and 16 of 16 top chains; the exception proof and the four-state
  run passed.
- The lane's clock report passes every figure at SS, TT and FF.
- The top's clock report misses the same figures as T21 (``signoff/pending``): at SS the clk_half
  lane pins stand within 10.7 ps against 10 (9.6 and 9.1 ps at TT and FF), and the top's flops
  against the lanes' mean come -20.5 to +51.4 ps (clk_core, the latest ``scan_lockup_15_44``) and
  -43.8 to +45.1 ps (clk_half, the latest ``scan_lockup_5_17``), against 20; at TT and FF the
  latest clk_core flop misses by 26.2 and 27.2 ps. Domain skew 71.9 and 88.9 ps at SS; SRAM lead
  22.0 to 31.8 ps at SS and 17.3 to 28.4 ps at FF. ``make own-checks`` ended with status 2 for
  these alone.

The hold sessions on the global routes
--------------------------------------

The slow-corner session wrote 5,245 setup-critical nets and 690 register pins under 160 ps at
SS. The fast-corner func session held those nets and inserted 75 hold buffers, leaving
``state[6]`` at -3.7 ps; hold at held endpoints then released the nets into four pins
(``state[6]`` with over 160 ps of setup slack at SS, ``buffer_count[0]`` at 158.2 ps,
``buffer_count[1]`` at 119.0 ps and ``_4521_`` at 157.9 ps, all below the 5 ps hold margin) and
inserted four plain buffers, after which the worst hold at FF was +5.0 ps. The shift session
inserted 104 hold buffers and released nothing. The working-copy run of the same flow, judged
at this stage (``make top-judge``), gave hold at FF +5.5 ps (func) and +5.1 ps (shift), setup at
SS 0 ps (lockup borrowing) with ``cfg_out_data[27]`` at +13.8 ps, and no pin over the slew limit.

On the routed database the ECO found func hold met (+2.4 ps) and mended shift hold at FF (-5.4
ps, three buffers, to +2.3 ps), with setup at SS unchanged at 0.0 ps in its checks; its route
step ended with no violation in 7 min 35 s.

Detailed routing, pass by pass
------------------------------

``make drt-passes-top`` on this build (``scripts/drt_passes.py``)::

    pin access: 2 min 06 s elapsed
    pass  kind            violations  elapsed        cpu            peak GB
       0  optimization         19237  9 min 43 s     105 min 12 s   24.6
       1  optimization          3225  11 min 01 s    119 min 10 s   26.0
       2  optimization          2141  5 min 01 s     51 min 32 s    26.0
       3  optimization            65  2 min 24 s     22 min 17 s    26.0
       4  guides tiles             9  3 min 58 s     5 min 24 s     26.0
       5  guides tiles             7  0 min 37 s     0 min 43 s     26.0
       6  guides tiles             7  0 min 37 s     0 min 39 s     26.0
       7  stubborn tiles           0  0 min 49 s     8 min 51 s     26.0
    all passes                        34 min 10 s

    pass 1: 3225 violations
      where                                violations   share    cells  per 1000 cells
      u_dft                                      1076   33.4%    19961            53.9
      u_skewN                                     798   24.7%     9615            83.0
      top buffers                                 777   24.1%     9139            85.0
      u_ingest                                    237    7.3%     5881            40.3
      u_commutator                                144    4.5%     1115           129.1
      u_config                                     87    2.7%     2529            34.4
      u_skewN/u_skew_ram/u_ram footprint           67    2.1%        0
      by layer: M2 1061, M3 1697, M4 155, V3 159, others under 50 each
      by height (60 um bands): 360-420 um 803, 300-360 um 586, 420-480 um 530, 660-720 um 298

The first two passes take 20 min 44 s of the 34 min 10 s, and each tenth of them 1 to 2.6
min: no single region holds them up. Their violations stand in the spine west of the lanes,
densest among the commutator's cells and the top-level buffers (port, repair and hold
buffers) and around the skew lines, on M2 and M3, and most of them between 300 and 480 um,
beside lanes 2 to 4. None stands on a lane's footprint. T21 took
50 min 48 s for the same passes with other work on the machine (pass 0 15 min 30 s), T19 34
min, T17 and T18 1 h 49 min on a loaded machine (``runs/T19.rst``): the time follows the
machine's load, and no cause in the design or the flow stands out. The router writes no
report after pass 0, so pass 0's violations are counted only in the log.

``scripts/drt_passes.py`` stops on a report line that it cannot read and on a log that ends
inside a pass; both were seen on altered copies of T22's files.

Layout
------

.. image:: ../doc/images/pfb_top_T22_routed.png
   :width: 120

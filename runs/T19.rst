T19: release 1.1, the sign-off command with --release at both levels and the hand-off with its check (with lane run L11)
=========================================================================================================================

Run T19 builds both levels on a clean clone of commit 435b22a, with ``build/`` a link to an
empty folder, by the first two steps of ``make signoff`` (``make lane-abstract`` and ``make
top-final``). The checkout then moves to the release commit 4960778, where ``make signoff
SIGNOFF_RECORD=--release`` runs the sign-off command with ``--release`` on the lane in its
default folder, then on the top beside the own checks, and ``make handoff`` writes the views
and times them. The flow pins its threads: the lane on 8, the top's sessions on 4, the top's
detailed routing on 12. Beside the build ran timing sessions of the hand-off's development on
up to four threads and a power study on up to two.

Commit 4960778 differs from 435b22a in the hand-off's scripts, the order of ``make
signoff``'s last steps, a line of the flat timing report, a CI test, the README, and in the
flow's make files only in when a GDS is merged again (below). None of these is an input of a
flow stage, so the stages of ``make signoff`` at 4960778 found their products up to date
(``Nothing to be done`` for every stage of both levels), and only the top's GDS was merged
again, because the lane's was newer.

Times
-----

::

    lane synthesis to views        14:30 to 15:01   31 min
    top synthesis                  15:01 to 15:02
    top placement                  15:02 to 15:13
    top tree and its repair        15:13 to 15:22
    top global routes and repair   15:22 to 15:31
    top detailed routing           15:31 to 16:05   34 min (12 threads, peak 22.8 GB)
    finish, ECO stage, finish      16:05 to 16:16
    make signoff at 4960778        18:00 to 18:34   (lane sign-off 4 min, then the top's
                                                     beside the own checks, its DRC 1,596 s)
    make handoff                   18:37 to 18:50   (views, 12 reference and 12 check sessions)

Run T18 took 1 h 31 min for the lane and 4 h 53 min for the top on the same steps; this
machine is a different one.

Detailed routing
----------------

The top's detailed routing repeated the counts of T17 and T18 pass for pass, in a third of
the time::

    pass   violations   T19      T17
    0        17,985     9.6 min  38 min
    1         3,018    12.3 min  36 min
    2         1,993     5.1 min  15 min
    3            37     2.4 min   7 min
    4 to 6    7, 6, 6   1.7 min   6 min
    7             0     0.5 min   2 min

Every stage of the build ran 2.6 to 3.5 times faster than in T18, detailed routing among
them, with the same products at each step that both runs report. The 1 h 49 min of T17 and
T18 therefore came from the machine they ran on, not from the design or the flow. The type of
the earlier machines was not recorded, and T14's 42 min cannot be compared pass by pass.

The lane routed in 17 min (10,900, 1,362, 736, 19, 2, 2, 0 violations).

The same products as runs L10 and T18
-------------------------------------

T18's build was not kept on this machine, so no file could be compared byte for byte. What
both runs report is the same: detailed routing's counts above, the ECO stage's figures
(setup 0.0 ps at SS, hold +0.9 ps at FF, no cell added, nothing routed again), and every
figure of the sign-off reports below. These SHA-256 prefixes let a later run compare its
products::

    f2f1d3a2fc8e86f7  pfb_lane/results/6_final.odb
    2df142e1648efb54  pfb_lane/results/6_final.def
    aaf0d0f6028bf6e9  pfb_lane/results/6_final.v
    d7ea2c819483db1c  pfb_lane/results/6_final.spef
    fc26865ee19926be  pfb_lane/abstract/pfb_lane.lef
    9595670a4dfc00e9  pfb_lane/abstract/pfb_lane_WC.lib
    7b2f3736724103fe  pfb_lane/abstract/pfb_lane_TC.lib
    dc3ca8cea1b3fe76  pfb_lane/abstract/pfb_lane_BC.lib
    b72a0937adccc973  pfb_top/.../5_1_grt.odb
    7cc1db007a944b10  pfb_top/.../5_2_route.odb
    0f9336d425004c36  pfb_top/.../6_final.odb
    fc89a9b95d1b95c6  pfb_top/.../6_final.v
    8f5125e4056e7b15  pfb_top/.../6_final.spef

The SPEF carries its date in its ``*DATE`` line and the GDS in the headers of its library
and cells. The top's final report writes ``6_final.def`` again on every pass, for the layout
picture, from the same database. The top's GDS that the release run judged (merged at
18:01) and the one merged at 17:11 from the same database are the same record by record,
all 15,882,182 of them, once the dates of the library and cell headers are cleared.

Three attempts at the release commit
------------------------------------

- **71fdf11, 16:37.** ``make signoff --release`` passed the lane (28 passed). ``make
  handoff`` then stopped: its reference session refused the lane's ``scan_clk`` in shift,
  which the SDC defines on the lane's two clock ports ("scan_clk has 2 source pins, not
  one"). Commit def6da6 takes the ports' common latency and stops if they differ. The run
  was stopped, with the top's sign-off in its DRC.
- **def6da6, 17:08.** The lane passed again (28). ``make handoff``, started beside the top's
  sign-off, went through the lane's ``finish`` and merged the lane's GDS again at 17:16,
  after the lane's sign-off had judged it; it was stopped before it reached the top. The
  top's sign-off then failed two items, both from that GDS::

      FAIL  levels       0 of 1 items passed
              fail pfb_lane: no run of its own has judged this GDS; see 'signoff help levels'
      FAIL  record       16 of 17 items passed
              fail power_mw: 102.04, recorded as 319.77 (within 6.4)
      SIGNOFF FAIL pfb_top (not signed off): 28 passed; failed: levels, record

  Without a lane run that judged the lane's GDS, the top's power leaves out the lanes'
  own 8 x 27.2 mW. ORFS merges the GDS in a rule that depends on a phony check of KLayout, so
  every ``make`` pass through a level's ``finish`` wrote ``6_final.gds`` again with new
  dates. Commit 3242d54 passes that check as old (``--assume-old=check-klayout``), so the
  merge follows its real inputs, and 4960778 drops the top's merged GDS when the lane's is
  newer, which ORFS does not track.
- **4960778, 18:00.** ``make signoff SIGNOFF_RECORD=--release`` merged the top's GDS once
  (the lane's, from 17:16, was newer) and nothing else, and the lane's sign-off judged the
  lane's GDS of 17:16. This is the release run. ``make handoff`` afterwards merged the top's
  GDS once more, at 18:39: the top's final report writes ``6_final.def`` after the merge, for
  its layout picture, so the next pass finds the DEF newer. The hand-off's top GDS and the
  one that the sign-off judged are the same record by record apart from the header dates,
  and the lane's GDS was not touched. After the release, the report writes the picture's DEF
  into ``build/pfb_top`` instead. On a copy of this build a first ``make top-final`` with that
  change merged the top's GDS once (the old DEF was newer), a second merged nothing, and the
  picture came out byte for byte the release run's.

The sign-off command
--------------------

Both from ``make signoff SIGNOFF_RECORD=--release`` at 4960778, each in its default folder.
The lane::

    PASS  drc          3 of 3 items passed, 230 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pfb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top::

    PASS  slack        36 of 36 items passed, 147 s
    PASS  power        5 of 5 items passed, 313 s
    PASS  clocks       16 of 16 items passed, 380 s
    PASS  ir           2 of 2 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=319.77 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.000891 timed_endpoints=37495 exceptions=16 excepted_endpoints=374 max_delays_ns=1.5
    SIGNOFF PASS pfb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record items compare every figure with ``runs/signoff.csv``, which T18 wrote, and both
passed; the file came out unchanged. The figures: lane setup +12.6 ps at SS, hold +38.7 /
+22.9 / +10.0 ps, 27.2 mW, IR drop 0.40%; top setup 0.0 ps at every corner (two latch paths
that borrow time), hold +30.6 / +13.5 / +0.9 ps in both modes, 319.77 mW, IR drop 0.53%
(3.71 mV), mutants 29 of 30 and 20 of 20, DRC and LVS clean.

Own checks
----------

``make own-checks`` ran inside ``make signoff``, beside the top's sign-off, and ended with
status 2 from the top's clock report alone, whose figures are T17's and T18's to the tenth
of a picosecond (``signoff/pending``, ``top_clock_tree``).

- Cell mix: SLVT 11.0% (lane) and 17.0% (top), limit 28%.
- Hold buffers: 4.46% (lane) and 4.47% (top) of standard-cell area, limit under 8%.
- The lane's clock report: every figure met.
- Flat timing, every lane's SPEF on its instance: hold +30.6 / +13.5 / +0.9 ps at SS / TT /
  FF in both modes; setup 0.0 ps from the two borrowing latch paths. The new line gives the
  worst path that borrows nothing::

      flat setup SS func  worst without borrowing    11.0 ps at u_config/cfg_out_data[27]$_SDFFE_PN0P_/D (2 borrowing paths before it)
      flat setup TT func  worst without borrowing   115.2 ps at u_config/cfg_out_data[9]$_SDFFE_PN0P_/D (2 borrowing paths before it)
      flat setup FF func  worst without borrowing   167.9 ps at u_config/cfg_out_data[9]$_SDFFE_PN0P_/D (2 borrowing paths before it)
      flat setup SS shift worst without borrowing   583.5 ps at u_reset_ctrl/u_adc_pin_sync/sync_q[0]$_DFF_P_/D (2 borrowing paths before it)

- The four-state run: ``XCHECK PASS``, 596 cycles, 0 unknown values.
- The exception proof: every item passed (42 lockup latches, the reset synchronizers, the
  scan enable's case analysis).
- The scan shift: lane 2 of 2 chains, top 16 of 16.

The worst hold path at FF, +0.9 ps in both modes, is the scan connection from
``u_commutator/br_data[117]`` to the scan input of ``dft_in_data[125]``, two top flops on
neighbouring leaves of ``clock_core_region_3`` (capture clock 58.6 ps later at FF, less
35.8 ps of common path pessimism).

Power by group
--------------

``make power-breakdown-lane`` and ``make power-breakdown-top`` split the sign-off's power on
its own activity; their totals agree with the sign-off's ``power_mw`` to the fourth decimal.
The top, TT, mW::

    group                                      internal  switching    leakage      added      total   share    traffic
    clock taps clk_core                          6.1232     3.9053     0.0057     0.0000    10.0341   3.14%    10.0355
    register clock pins                          8.9726     0.0000     0.0000     0.0000     8.9726   2.81%    8.9557
    logic eight-point DFT                        2.8797     4.2305     0.0339     0.0000     7.1441   2.23%    10.0580
    SRAM skew lines                             43.0669     0.1195     1.0312    16.0000    60.2176  18.83%    60.2842
    lane partitions, own sign-off figure         0.0000     0.0000     0.0000   217.7275   217.7275  68.09%   229.5584
    total                                       69.5699    14.3938     1.2806   234.5275   319.7718 100.00%   337.4851

In a lane the clock trees and register clock pins take 11.6 of 27.2 mW (42%) and the Farrow
multipliers 6.2 mW. The skew-line SRAMs count twice: their views give 5.4 mW each of
internal power, and the sign-off configuration adds the specification's 2.0 mW on top. The
traffic column is a sign-off power run on the workload's window of valid input (87% valid
against 62% over the whole top run), which draws 337.5 mW at the top and 28.7 mW in a lane.
These figures are not used for any target in this run.

Hand-off and its check
----------------------

``make handoff`` wrote 32 files and ``MANIFEST.txt`` (checkout 4960778, working tree clean)
and ended with status 0. For each level: GDS, LEF, Liberty at SS, TT and FF, both netlists,
SPEF at each corner, and a resolved SDC for each mode and corner. The manifest gives each
Liberty file's library, process, voltage and temperature (``pfb_top_WC``: 0.63 V, 100 C).
From ``pfb_top_func_SS.sdc``::

    #   clk_core: registers' mean 468.999; reference register u_dft/g_frame[0].sum_q[0][9]$_DFF_P_/CLK, latency from the clock's source early 431.299, late 506.704
    #   clk_half: registers' mean 478.525; reference register u_corr_regs/corr_out[29]$_DFF_P_/CLK, latency from the clock's source early 353.808, late 406.468
    # 900 + 406.468 (late latency of clk_half at u_corr_regs/corr_out[29]$_DFF_P_/CLK)
    set_input_delay -clock clk_half -max 1306.468 $eq_inputs

The check timed each case from the hand-off folder and the kit's Liberty alone::

    PASS hand-off timing pfb_lane SS func: worst setup 12.649 ps (reference 12.649), worst hold 38.682 ps (reference 38.682), 9682 setup and 9682 hold endpoints timed, largest endpoint difference 0.0004 ps
    PASS hand-off timing pfb_lane FF shift: worst setup 3528.080 ps (reference 3528.079), worst hold 11.947 ps (reference 11.947), 9682 setup and 9682 hold endpoints timed, largest endpoint difference 0.0010 ps
    PASS hand-off timing pfb_top SS func: worst setup 0.000 ps (reference 0.000), worst hold 30.568 ps (reference 30.568), 18756 setup and 18700 hold endpoints timed, largest endpoint difference 0.0007 ps
    PASS hand-off timing pfb_top FF func: worst setup 0.000 ps (reference 0.000), worst hold 0.891 ps (reference 0.891), 18756 setup and 18700 hold endpoints timed, largest endpoint difference 0.0006 ps

All twelve passed, none with an endpoint more than 0.0010 ps off. The comparison of every
endpoint mattered: a first version of the resolved SDC counted ``clk_half``'s budgets from
the ``clk_core`` pin, and the worst slacks still matched while 2,320 endpoints were up to
108.6 ps off at SS. The timer adds a generated clock's master latency to a port delay
itself, so the budgets now count from the clock's source.

``make handoff-check-bad`` on this build ended with status 0, since both bad hand-offs
failed the check::

    FAIL hand-off timing pfb_top SS func: 17596 timed setup endpoints against 18756; 17540 timed hold endpoints against 18700; 1 endpoints missing, ...
    FAIL hand-off timing pfb_lane SS func: worst setup -1.578 ps against 12.649; 84 endpoint slacks differ by more than 0.1 ps, most at br_out_data[0] setup 194.599 ps against 244.599; ...

The first is the top's functional SDC at SS without the generated clock, whose worst slacks
are unchanged; the second the lane's with one output budget 50 ps larger.

Not done in this run
--------------------

- ``make signoff`` did not build the stages from a checkout of the release commit itself: the
  stages ran from 435b22a's checkout, and ``make`` at 4960778 found them up to date, as
  above.
- The ECO stage's route step did not run, since hold repair added no cell.
- No byte comparison with T18's products, whose build was not kept.

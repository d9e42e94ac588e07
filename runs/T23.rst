===================================================================================
Run T23: the skew-line restart, the divider in the reset hold, clk_half's waveform
===================================================================================

Source: a clean clone with an empty ``build/`` folder, 2026-12-23, that moved forward while it
built. ``make lane-abstract`` ran at commit 761928d from 22:48 to 23:24 (lane run L16); the
clone then moved to 32c9bac, and ``make top-final`` ran from 23:25 to 01:16. Commit 3a1637c
(testbench, model and cases) came while the top's tree stage ran and changes no stage input.
``signoff run --record`` ran on the lane at 23:26 and on the top, beside the own checks, from
01:17 to 01:47. The clone then moved to 7b14937, which adds the ECO stage's clock-sink step
(below); its ``6_1_fill.odb`` and ``6_final.*`` were deleted, and ``make top-final`` ran again
from 01:48: the first ``finish`` from the routed database, the ECO stage, the second
``finish``. Detailed routing ran on twelve threads beside the coverage and mutant runs of the
new testbench on four.

What changed against T22
------------------------

- A ``SKEW_DELAY_k`` write keeps the word that meets it at the line as word 0 of the new
  line; the old RTL lost that word (commit 32c9bac).
- The divider runs while the core reset pin is held, started if it was stopped, so that the
  ``clk_half`` flops take their reset at power-up too; it restarts from a known phase and stops
  in the hold after the release as before (commit 32c9bac).
- ``clk_half`` is high for 500 ps in 2000 ps in both SDCs: the top's generated clock on edges
  1, 2 and 5 of ``clk_core``, the lane's clock with waveform {0 500} (commit 761928d).

Lane run L16 is the lane of L15 with the new waveform: ``SIGNOFF PASS pfb_lane: 26 passed``
with every recorded figure equal to L15's (cell area 6,306.7 um2, wire 1.6982e+05 um, 23.5
mW, setup +20.08 ps, hold +12.04 ps), and its ``--record`` left ``runs/signoff.csv``
unchanged. Its clock report gives the skew within the lane as 23.6 / 17.8 / 16.1 ps
(``clk_core``) and 7.9 / 5.8 / 4.8 ps (``clk_half``) at SS / TT / FF.

First top sign-off: clock slew
------------------------------

::

    FAIL  clocks       14 of 16 items passed, 456 s
            fail slew/func/TT: 111.63 ps (at most 60), u_skew1/word_data[59]$_DFF_P_/CLK; 1 of 7937 pins over
            fail slew/shift/TT: 111.63 ps (at most 60), u_skew1/word_data[59]$_DFF_P_/CLK; 1 of 7937 pins over
    SIGNOFF FAIL pfb_top (not signed off): 27 passed; failed: clocks

Every other item passed, with hold at FF +4.3 ps (func) and +0.2 ps (shift) and 270.08 mW.
The register's clock pin was the only sink on ``clknet_1_0__leaf_clock_core_region_1_y``, whose
other 13 loads are the inputs of ``BUFx12f`` leaf buffers: the tree builder had left it on the
tree's upper level, where one ``BUFx12f`` drives 13 large inputs. Of the tree nets that drive
leaf buffers, this was the only one with a register on it; the others carry only the tree's
dummy loads (``clkload*``).

The fix is a first step of the ECO stage on the routed database (commit 7b14937,
``flow/common/eco.tcl``, ``clock_sinks``): a register on a tree net that also drives leaf
buffers moves to the nearest of them, the old net's wires are destroyed, and the register is
listed for the route step. On T23 it moved that one register::

    ECO clock sink u_skew1/word_data\[59\]$_DFF_P_: from clknet_1_0__leaf_clock_core_region_1_y to clknet_leaf_22_clock_core_region_1_y (clkbuf_leaf_22_clock_core_region_1_y)
    ECO clock sinks moved: 1

The hold steps then found func hold met (+4.3 ps) and mended shift hold at FF (-2.2 ps, eight
buffers, to +0.2 ps), as in the first pass, and the route step routed the nine cells' 21 nets.

Second top sign-off (``--record``)
----------------------------------

On the database of the second ``make top-final`` (7b14937), from 02:17 to 02:46::

    PASS  clocks       16 of 16 items passed, 374 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  drc          3 of 3 items passed, 1636 s
    figures: ... synth_cells=42968 cell_area_um2=7290.9 wire_length_um=5.9991e+05 power_mw=270.06 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.000227 timed_endpoints=37479 exceptions=16 excepted_endpoints=378 max_delays_ns=1.5
    SIGNOFF PASS pfb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Against T22::

    item                      T22                               T23
    setup/func/SS             0 ps (lockup latch borrowing)     0 ps (lockup latch borrowing)
    output_setup/func/SS      +101.1 ps                         +76.7 ps (port_open to cfg_in_ready)
    hold/func SS / TT / FF    +24.5 / +14.4 / +2.4 ps           +27.7 / +13.9 / +4.3 ps
    hold/shift SS / TT / FF   +25.8 / +14.4 / +2.3 ps           +28.7 / +13.9 / +0.2 ps
    slew/func/TT              49.373 ps                         41.605 ps (first sign-off: 111.63)
    power (TT, workload)      269.634 mW                        270.063 mW
    cell area                 7,177.6 um2                       7,290.9 um2
    synthesized cells         41,885                            42,968
    IR drop                   0.458%                            0.458%

The synthesized netlist has 1,083 cells more than T22's; where they went was not broken
down. The worst hold at FF is a shift-mode path that the ECO mended to +0.2
ps, 0.2 ps beyond the 10 ps hold uncertainty. The commit that adds this record also records
these figures in ``runs/signoff.csv``.

Own checks (``make own-checks``, the second database)
-----------------------------------------------------

- **Flat setup at SS in func misses by 17.7 ps at one endpoint** (``signoff/pending``,
  ``top_flat_timing``): ``u_lane7/pair_data[16]`` from ``u_commutator/br_data[240]``. The
  commutator's flop takes its clock at 516.6 ps, through ``clock_core_region_0`` and its four
  pad buffers, and lane 7's flop at 429.3 ps, so the launch is 87 ps late; the data then
  crosses from the north arm to the southern lane in 808 ps of wire and eight repeaters, and
  the lane adds 150 ps of its own input hold buffers. The sign-off command's top timing, on
  the lane's views, meets this path. The launch flop is 51 ps late against the lanes' mean
  arrival, the figure that ``top_clock_tree`` misses. Every other corner and mode passes:
  hold +22.6 / +13.9 / +3.2 ps in func and +27.2 / +13.9 / +0.2 ps in shift at SS / TT / FF.
  T22 met flat setup (+10.3 ps) on a netlist 1,083 cells smaller; its path to this endpoint
  was not recorded.
- Hold buffers: lane 4.62%, top 4.18% of standard-cell area; SLVT 10.9% and 14.7% of cells.
- Scan shift: 2 of 2 lane chains and 16 of 16 top chains; the exception proof and the
  four-state run passed.
- The lane's clock report passes every figure at SS, TT and FF.
- The top's clock report misses the figures of ``top_clock_tree`` as T22 did: at SS the
  clk_half lane pins stand within 10.4 ps against 10, and the top's flops against the lanes'
  mean come -18.2 to +38.1 ps (clk_core) and -37.2 to +44.1 ps (clk_half) against 20. On the
  first database the latest clk_core flop stood at +57.3 ps (``scan_lockup_5_18``).

Release run (release 1.4)
-------------------------

Commit b0fbed1 adds this record's figures to ``runs/signoff.csv``. The clone was moved to it
once its build was done, and ``make signoff SIGNOFF_RECORD=--release`` ran there (02:53 to
03:26): it rebuilt no stage, and both levels passed with the record item comparing every
figure::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pfb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make`` ended with status 2, from the two own checks in ``signoff/pending`` alone. ``make
handoff`` was not run on this build.

Detailed routing, pass by pass
------------------------------

``make drt-passes-top`` on this build::

    pin access: 2 min 14 s elapsed
    pass  kind            violations  elapsed        cpu            peak GB
       0  optimization         20027  12 min 42 s    133 min 13 s   24.9
       1  optimization          3346  17 min 17 s    190 min 54 s   25.8
       2  optimization          2276  6 min 26 s     68 min 24 s    25.8
       3  optimization            94  2 min 33 s     23 min 44 s    25.8
       4  guides tiles            12  2 min 27 s     4 min 17 s     25.8
       5  guides tiles             5  0 min 46 s     0 min 58 s     25.8
       6  guides tiles             5  0 min 04 s     0 min 06 s     25.8
       7  stubborn tiles           0  0 min 51 s     8 min 19 s     25.8
    all passes                        43 min 06 s

Passes 0 and 1 took 30 min against T22's 20.7, with the mutant runs on four threads beside
them. Pass 1's violations stand where T22's did: the DFT (1,269), the skew lines (1,021) and the
top-level buffers (522), between 300 and 540 um.

Layout
------

.. image:: ../doc/images/pfb_top_T23_routed.png
   :width: 120

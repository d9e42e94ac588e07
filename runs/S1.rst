=================================================================
Study S1: the top's tap trees, small taps and hold repair after T20
=================================================================

Probes and clock tree stages on run T20's databases (commit 24fb645's build, lane views of
L13), 2026-12-23, each in a folder of its own, four threads for a tree stage. They look for the
causes of T20's three sign-off misses and judge the fixes of commits 78b946b and 17cd7f5
before a full run. Nothing of it is a sign-off figure: slews and arrivals are the placement
estimate unless a line says otherwise.

Clock slew: where the 37 pins stand
-----------------------------------

The sign-off run's facts at TT (T20) list 38 clock pins over 60 ps; the profile SRAM's clock pin
(84.3 ps) is among them, and the command does not count a macro's pin. A probe on T20's final
database gives their nets::

    answer_data[29]/CLK   clknet_leaf_8_clock_core_region_1_y   24 sinks   BUFx4f   14 x 62 um
    u_ingest/out_data[0]  clknet_leaf_0_clock_core_region_0_y   25 sinks   BUFx4f   18 x 21 um
    u_ingest/out_data[124] clknet_leaf_4_clock_core_region_0_y  25 sinks   BUFx4f   12 x 31 um
    scan_lockup_15_41     clock_half_region_6_y_delay0_y        1 sink     BUFx12f  128 x 51 um
    profile SRAM clk      clock_core_sram_8_y_delay0_y          1 sink     BUFx12f  2.5 x 48 um

Release 1.1's tree (T19) drove the same regions' leaves from ``BUFx24`` with 12 to 24 sinks.
At TT on T20's extraction, the region-1 leaf ``BUFx4f`` drove 28 fF at 63 ps and its far sink
saw 79 ps, behind a ``BUFx4f`` level that itself drove 29 fF at 62 ps. The lockup latch and the
profile SRAM are the last pad of a tap's chain driving a long wire alone: the tree builder
gives a group of one sink no buffer, and the region taps stand at the trunk's column. The
latch is the only clk_half sink of region 6 in T20's placement (T19 clocked it from clk_core).

Tree variants on T20's placement (``do-4_1_cts`` of the top on T20's ``3_place.odb``)
------------------------------------------------------------------------------------

Clock pins at TT (SRAM pins included): the worst and the counts over 50, 55 and 60 ps; the worst
register pin where a second probe listed the pins; the top's tap-tree buffers; and the
profile SRAM's lead on the register tree at FF::

    variant                                  worst pin (ps)      >50/55/60    worst register   buffers          profile lead FF
    T20's own tree stage                     211.3 lockup        151/52/11    211.3 lockup     401 x4f, 40 x6f  -16.4
    base: small taps at the centre           90.9 profile SRAM   150/51/10    not listed       401 x4f, 40 x6f  not run
    A: BUFx6f/BUFx12f, clusters 24, 50 um    90.9 profile SRAM   8/2/1        42.5             437 x12f         -5.8
    B: BUFx4f/BUFx6f, clusters 16, 30 um     90.9 profile SRAM   9/3/1        57.9             555 x4f, 56 x6f  not run
    C: BUFx6f/BUFx12f, clusters 16, 30 um    90.9 profile SRAM   8/2/1        not listed       605 x12f         not run
    D: A, small and SRAM taps at the centre  58.3 SRAM rclk      7/1/0        not listed       437 x12f         +1.6
    E: D with a feed buffer at the column    58.3 SRAM rclk      7/1/0        not listed       437 x12f         +6.3

In A and B the second probe lists the skew-line SRAMs' ``rclk`` pins, behind their gates, next
after the profile SRAM (49.0 to 58.2 ps); D and E were not listed pin by pin.

The estimate is kinder than the extraction: T20's answer_data[29] took 67.7 ps here and 79.1 ps at
sign-off, a factor of up to 1.17, so B's 57.9 ps would come to about 68 ps. From a list of
``BUFx6f`` and ``BUFx12f`` the builder takes ``BUFx12f`` throughout; A's worst flop, 42.5 ps,
leaves room for that factor. Commit 78b946b takes A for the top's tap trees alone
(``TOP_CTS_BUF_LIST``); the lanes keep ``BUFx4f`` and ``BUFx6f``.

D moved every tap of fewer than four sinks, the SRAM taps among them, to the centre of its
sinks. The profile SRAM's pin then sits beside its pads, and its lead at FF rose from -5.8 to
+1.6 ps: the wire's delay does not scale with the corner, so a long wire into the SRAM's clock
pin made it late at FF against a tree balanced at SS. But the long wire then hung on the
trunk's leaf: the global routes of a run from 78b946b (judged at SS, TT and FF in both modes,
``make top-judge``) had lane 6's clk_half pin 35 ps after the other lanes' at SS
(413.9 against 371.5 to 383.8 ps), and D's estimate gave 31 ps. E (commit 17cd7f5) keeps a
feed buffer at the column for such a tap::

    E, lane pins at SS   clk_core 349.4 to 353.0 ps    clk_half 363.2 to 366.1 ps
    E, lane pins at FF   clk_core 227.7 to 230.6 ps    clk_half 232.2 to 234.9 ps
    E, SRAM leads at FF  6.3 (profile) and 18.1 to 24.5 ps (skew lines)

Hold cells on setup-critical nets
---------------------------------

Both of T20's setup misses at SS run through an ``HB4xp67`` hold cell (126 ps at SS, 44 ps at
FF) that the fast-corner sessions on the global routes (``5_1_hold_BC``) put on a net shared
with setup-critical paths: ``hold16558`` on ``cfg_out_ready``'s wire (setup -119.45 ps) and
``hold16564`` behind ``u_reset_ctrl/port_open`` (output setup -23.5 ps on ``cfg_in_ready``,
which T19 met by +82.8 ps). No slow-corner session follows those sessions. Commit 78b946b
makes the slow-corner session before them write every net with under 160 ps of setup slack at
SS, and the fast-corner sessions hold those nets while they repair; the ECO's checks and hold
steps do the same on the routed database.

On T20's global-route database at SS: 2,155 nets under 100 ps, 3,578 under 130, 5,308 under
160 and 7,678 under 200 (in 6 s). A hold repair at FF with a 25 ps margin on the same database,
those 5,308 nets held, inserted 4,794 cells and none on a held net, so the resizer keeps to the
hold.

In the run from 78b946b the fast-corner sessions on the global routes left
``u_config/state[6]`` at -4.8 ps of hold at FF (func; -2.6 ps in shift), every net of its path
from ``cfg_out_ready`` being setup-critical; T20's extraction had that path at +7.9 ps without
the hold cell. Whether it holds after routing is for the run's extraction and the ECO to show.

A finding of the probes, not changed here
-----------------------------------------

The flow's own sessions (``repair_session.tcl``, ``eco.tcl``) load the database without the
flow's list of cells not to use, which the flow's own stages apply with ``set_dont_use``. Their
repairs may thus use ``HB4xp67`` (3,141 in T20's top) and other barred cells (two
``NAND2x1p5`` in T20's top). Sign-off passed them (DRC, LVS), and the hold-cell share stays
under its bar, but the sessions and the stages do not pick from the same list.

=====================================================================
Run T25: the lane pins evened out on T24's routed database (with L17)
=====================================================================

Source: the clone that built runs L17 and T24, whose build folder was kept, checked out anew
at 51263f7 with the ECO stage's new first step (committed as 8d27639). ``make top-final``
(14:31 to 14:42) found every stage up to routing current and ran the ECO stage again on
T24's routed database (``6_1_fill.odb``, which T24's own ECO had written); ``finish`` then
wrote the final database, extraction and GDS. ``make signoff`` followed from 14:44 (the
lane's views again with the same content, no stage rebuilt). The lane passed; the top failed
LVS (below), which 9ec41d7 mends, and ``make top-final`` ran the ECO stage and ``finish``
again (15:21 to 15:34) on the database of the first pass. ``make signoff-top own-checks``
then ran at 9ec41d7 from 15:34. The lane's sign-off of the first pass stands, as nothing of
the lane changed.

Cause of the spread on T24
--------------------------

The own clock report on T24 spread the eight lane pins over 10.8 ps (``clk_core``) and
13.3 ps (``clk_half``) at SS against 10; T23 had 8.3 and 10.4 ps. The arrivals at every
buffer of both trunks, queried in an OpenSTA session on each run's final database and SPEF at
SS (nominal: the midpoint of early and late), show where the eight branches part. Lane 3
(the latest on T24) against lane 7 (the earliest), stage by stage, in ps:

=======================================================  ===========  ===========  ===========  ===========
stage                                                    T24 core     T24 half     T23 core     T23 half
=======================================================  ===========  ===========  ===========  ===========
root to the first branch point (north against south)     +1.1         +0.6         +1.7         +0.8
first-level buffer                                       +0.3         +0.3         +0.4         +0.2
second-level wire, inner branch against outer            +2.5         +2.5         +2.7         +2.5
second-level buffer (its wire's load)                    +1.1         +1.0         +1.2         +1.1
third-level wire and buffer                              +0.8         -0.2         +1.3         +0.4
leaf wire to the last buffer                             +3.0         +5.7         +0.4         +2.0
last buffer (the leaf wire's slew) and its pin wire      +2.0         +3.4         +0.7         +1.4
lane 3 after lane 7                                      +10.8        +13.3        +8.4         +8.4
=======================================================  ===========  ===========  ===========  ===========

The leaf wire runs 39 um across the channel, from the third-level buffer in the trunk's
column to the last buffer beside the lane pin. Its delay at SS, lanes 0 to 7:

======================  ==================================
run and clock           leaf wire delay (ps), lanes 0 to 7
======================  ==================================
T24 ``clk_core``        6.0 6.7 6.6 8.2 6.9 6.7 6.3 5.2
T24 ``clk_half``        9.4 7.4 6.7 11.3 8.1 6.9 6.4 5.6
T23 ``clk_core``        6.3 6.5 5.6 6.1 5.9 6.4 5.6 5.7
T23 ``clk_half``        11.1 7.3 6.8 7.4 5.9 6.3 6.3 5.4
======================  ==================================

In T24's routed DEF, lane 3's ``clk_core`` leaf changes track on M4 five times through short
M3 jogs, and its ``clk_half`` leaf eight times through M3, M5 and M6 jogs, round the channel's
signal wires, where lane 7's leaves run on one M4 track (``clk_core``) and one M6 track
(``clk_half``). The inner second-level branches (towards the root) come 2.5 ps after the
outer ones in both runs. Neither shows in the placement's wire estimate, on which the tree
stage balances; T24's new layout changed the channel's signal routes, and with them the
detours of the leaf wires: lane 3's took 2.1 ps (``clk_core``) and 3.9 ps (``clk_half``)
longer than on T23.

Mend
----

The ECO stage's first step now measures, on the extraction at SS, TT and FF (three sessions,
one corner each), each lane pin's arrival with its last buffer (``BUFx12f``) in LVT, RVT and
SLVT, one lane at a time, and gives each last buffer the flavour that brings its clock's
pins closest together at the worst corner (``flow/common/eco.tcl``, ``lane_pins``). The
flavours share one layout; only the implant layer differs, so no wire moves and the route
step has nothing to route for them. On T24 at SS a flavour moves a pin by +6.3 to +7.7 ps
(RVT) and -3.3 to -4.5 ps (SLVT); at FF by +2.8 to +3.8 and -1.3 to -1.8 ps.

The step chose (``6_eco_lane_pins.log``)::

    ECO lane pins: clock_core_pin_2 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    ECO lane pins: clock_core_pin_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    ECO lane pins: clock_core_pin_7 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    ECO lane pins: clk_core at WC, spread of the lane pins 10.8 ps before, 4.2 ps expected after
    ECO lane pins: clk_core at TC, spread of the lane pins 9.8 ps before, 4.0 ps expected after
    ECO lane pins: clk_core at BC, spread of the lane pins 9.2 ps before, 4.8 ps expected after
    ECO lane pins: clk_core, 3 buffers changed, the pins' mean moves 0.3 ps at WC
    ECO lane pins: clock_half_pin_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    ECO lane pins: clock_half_pin_6 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    ECO lane pins: clock_half_pin_7 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    ECO lane pins: clk_half at WC, spread of the lane pins 13.2 ps before, 3.2 ps expected after
    ECO lane pins: clk_half at TC, spread of the lane pins 12.3 ps before, 5.5 ps expected after
    ECO lane pins: clk_half at BC, spread of the lane pins 11.5 ps before, 7.2 ps expected after
    ECO lane pins: clk_half, 3 buffers changed, the pins' mean moves 0.9 ps at WC

The rest of the stage followed on the new arrivals: no clock sink to move; hold at FF in func
+1.5 ps and in shift 0.0 ps before and after, no hold buffer added; setup at SS in both modes
not below its level before the stage. The route step had nothing to route and wrote the
database as it was.

The first attempt met the figure, so no other was made.

Own clock report
----------------

``make clock-report-top`` on T25 (SPEF), spread of the eight lane pins in ps:

==============  ===================  ==================  ======
clock           T24 SS / TT / FF     T25 SS / TT / FF    budget
==============  ===================  ==================  ======
``clk_core``    10.8 / 9.8 / 9.2     4.2 / 4.0 / 4.8     10
``clk_half``    13.3 / 12.3 / 11.5   3.2 / 5.5 / 7.2     10
==============  ===================  ==================  ======

The report gives the spreads that the step predicted, to 0.1 ps. ``clk_half`` against
``clk_core`` at each lane pin: +7.1 to +13.2 ps at SS (T24 +7.1 to +10.2), within 30. The
top's flops against the lanes' mean arrival, which this change does not address, stay where
T24 had them: -14.8 to +36.9 ps (``clk_core``) and -43.3 to +42.0 ps (``clk_half``) at SS,
against 20. Domain skew 51.7 and 85.3 ps at SS. The SRAM leads are 20.7 to 33.7 ps at SS and
0.8 to 32.0 ps at FF (T24: 0.9 at FF), against a floor of 0.

First sign-off: LVS
-------------------

The first pass of the stage (at 8d27639) wrote the hold step's database as the final one,
since the route step now writes its database even with nothing to route; the hold step takes
the fill cells out of the rows, and only the routing branch put them back. The sign-off
command's LVS failed on it::

    FAIL  lvs          6 of 7 items passed, 547 s
            fail wells: 15573 n-wells reach no tap (fill every row): 55.026,392.85 um, ...
    SIGNOFF FAIL pfb_top (not signed off): 28 passed; failed: lvs; ...

Commit 9ec41d7 puts the fill cells back in either case. The stage ran again on that database:
the lane-pin step found the flavours already in place (0 buffers changed, the same spreads),
the hold steps added nothing, and the route step placed 179,526 fill cells.

Sign-off (``--record``)
-----------------------

The lane at 14:52 (first pass; nothing of the lane changed after it), the top at 9ec41d7
beside the own checks, 15:34 to 16:05::

    SIGNOFF PASS pfb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  lvs          7 of 7 items passed, 614 s
    PASS  drc          3 of 3 items passed, 1612 s
    figures: ... synth_cells=42968 cell_area_um2=7326.5 wire_length_um=5.9789e+05 power_mw=270.16 period_ns=1 setup_slack_ns=0 hold_slack_ns=3.9e-05 ...
    SIGNOFF PASS pfb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top against T24::

    item                      T24                               T25
    setup, every corner       0 ps (lockup latch borrowing)     0 ps (lockup latch borrowing)
    output_setup/func/SS      +35.9 ps                          +36.6 ps (port_open to cfg_in_ready)
    hold/func SS / TT / FF    +22.8 / +12.1 / +1.5 ps           +19.7 / +12.1 / +1.5 ps
    hold/shift SS / TT / FF   +24.2 / +12.1 / +0.04 ps          +21.9 / +12.1 / +0.04 ps
    slew/func/TT              39.145 ps                         39.145 ps
    power (TT, workload)      270.151 mW                        270.155 mW
    cell area                 7,326.5 um2                       7,326.5 um2
    IR drop                   0.458%                            0.458%

The commit that adds this record also records these figures in ``runs/signoff.csv``.

Own checks (``make own-checks`` at 9ec41d7)
-------------------------------------------

- **Flat timing met at every corner and mode.** Setup at SS in func +6.0 ps without
  borrowing at ``reg_addr[38]`` (T24 +6.1); the paths into the lanes' data inputs +63.0 ps at
  SS, +267.0 at TT, +389.8 at FF (T24 +56.9 at SS). Hold +18.8 / +12.1 / +1.5 ps in func and
  +23.5 / +12.1 / 0.0 ps in shift at SS / TT / FF (T24 +23.6 and +27.6 at SS).
- The top's clock report meets the lane-pin spread at every corner (table above) and still
  misses the top's flops against the lanes' mean arrival (``signoff/pending``), so ``make``
  ended with status 2 from the clock report alone.
- Hold buffers: lane 4.62%, top 4.66% of standard-cell area; SLVT 10.9% and 14.5% of cells.
- Scan shift: 2 of 2 lane chains and 16 of 16 top chains; the exception proof and the
  four-state run passed.

Not run again on T25: ``make check`` (the RTL, testbench and constraints that it reads are
those of c6aa88b, where it passed 12 of 12) and the checks on bad inputs (``make
own-checks-bad``).

Hand-off
--------

``make handoff HANDOFF_RUN="T25 with L17"`` ran at 9ec41d7 beside the sign-off (15:34 to
16:19). All twelve level, mode and corner cases timed from the hand-off alone passed, no
endpoint more than 0.001 ps from the project's timing of the routed databases (top at FF:
worst hold 1.493 ps in func and 0.038 ps in shift, the references the same). ``make
handoff-check-bad`` was not run again.

Layout
------

The layout is T24's; the swapped cells differ from the others only in their implant layer.

.. image:: ../doc/images/pfb_top_T24_routed.png
   :width: 120

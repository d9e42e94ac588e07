=======================================================================
Run T24: the lanes' views with slew tables and derates (with lane L17)
=======================================================================

Source: the clone that built runs L16 and T23, 2026-12-24, with T23's top folder, the lane's
old views and the sign-off folders copied aside first. At commit bd5f200, ``make
lane-abstract`` wrote the lane's views again from L16's routed database (04:26 to 04:32, lane
run L17), and ``make top-grt`` (04:32 to 05:04) and ``make top-final`` (05:05 to 06:25) built
the top from synthesis, as the views are an input of every top stage. ``make top-judge
JUDGE_ODB=5_1_grt.odb`` ran beside the routing. The clone then moved to c6aa88b, which changes
the own flat-timing script and the integration notes only, and ``make signoff`` ran from
06:29: it wrote the lane's views again with the same content, rebuilt no stage, and ran
``signoff run --record`` on both levels and the own checks. Detailed routing ran on twelve
threads with no other heavy work on the machine.

What changed against T23
------------------------

Only the lane's timing views (commit bd5f200, ``flow/common/view_checks.tcl``). Each input's
setup and hold arcs are now tables over the slew at the pin (5 to 320 ps) and carry the
lane's 5% derate, where ``write_timing_model`` had written one value at a slew of 0 and
without the derate. On L16 at SS the old view gave ``br_in_data[16]`` a setup arc of -18.4 ps
(falling data); the new one gives -1.6 ps at 5 ps and +28.1 ps at 100 ps. The derates move
the 572 arcs by up to 33.9 ps at SS, 24.1 at TT and 18.2 at FF; the insertion files, the LEF
and every delay arc are unchanged. RTL, constraints and the lane's layout are those of T23
and L16.

The views on T23's database
---------------------------

With the new views and T23's database unchanged, ``signoff run signoff/pfb_top.toml --only
timing`` (on a copy of T23's folder) fails setup on the path that the own flat timing had found::

    FAIL  slack        35 of 36 items passed, 140 s
            fail setup/func/SS: -0.01838 ns (at least 0), u_commutator/br_data[240]$_DFFE_PP_/QN to u_lane7/br_in_data[16]; 1 of 17665 endpoints miss, by 0.01838 ns in all

The flat timing gave -17.7 ps on it; on the old views the sign-off command's timing passed it.
The top's flow times the lanes through the same views, so its repair had not seen the miss.

Stages
------

After the tree, the last repair session before global routing ended 4.2 ps short of its 30
ps setup margin at SS (T23: 13.7 ps short). The judge on the repaired global routes met setup
at every corner in both modes (the worst slack 0 ps, from paths into scan lockup latches that
borrow), with hold at FF +2.7 ps (func) and +3.7 ps (shift), and no pin over 320 ps of slew.

Detailed routing ended with no violation in 37.3 minutes (``make drt-passes-top``)::

    pass  kind            violations  elapsed        cpu            peak GB
       0  optimization         19463  11 min 34 s    126 min 52 s   24.7
       1  optimization          3341  12 min 49 s    141 min 44 s   25.9
       2  optimization          2304  6 min 05 s     63 min 57 s    25.9
       3  optimization            62  2 min 29 s     24 min 09 s    25.9
       4  guides tiles             1  3 min 57 s     4 min 59 s     25.9
       5  guides tiles             1  0 min 04 s     0 min 04 s     25.9
       6  stubborn tiles           0  0 min 18 s     3 min 06 s     25.9
    all passes                        37 min 16 s

The ECO stage moved no clock sink, found func hold at FF met (+1.5 ps), and mended shift hold
at FF (-3.9 ps over 8 endpoints) with 15 buffers to 0.0 ps; its route step routed their 30
nets with no violation.

The own flat timing on the first routing, before the ECO stage, already met setup at SS in
func: +6.1 ps at ``reg_addr[38]`` without borrowing, and +56.9 ps on the paths into the lanes'
data inputs.

Sign-off (``--record``)
-----------------------

``make signoff`` at c6aa88b, from 06:29; the lane at 06:35, the top beside the own checks
from 06:45 to 07:15::

    SIGNOFF PASS pfb_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 444 s
    PASS  drc          3 of 3 items passed, 1731 s
    figures: ... synth_cells=42968 cell_area_um2=7326.5 wire_length_um=5.9789e+05 power_mw=270.15 period_ns=1 setup_slack_ns=0 hold_slack_ns=3.9e-05 timed_endpoints=37479 exceptions=16 excepted_endpoints=378 max_delays_ns=1.5
    SIGNOFF PASS pfb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane's figures are L16's. The top against T23::

    item                      T23                               T24
    setup/func/SS             0 ps (lockup latch borrowing)     0 ps (lockup latch borrowing)
    output_setup/func/SS      +76.7 ps                          +35.9 ps (port_open to cfg_in_ready)
    hold/func SS / TT / FF    +27.7 / +13.9 / +4.3 ps           +22.8 / +12.1 / +1.5 ps
    hold/shift SS / TT / FF   +28.7 / +13.9 / +0.2 ps           +24.2 / +12.1 / +0.04 ps
    slew/func/TT              41.605 ps                         39.145 ps
    power (TT, workload)      270.063 mW                        270.151 mW
    cell area                 7,290.9 um2                       7,326.5 um2
    IR drop                   0.458%                            0.458%

The worst hold at FF is the shift path ``u_ingest/store[3][10]`` to ``u_ingest/out_data[10]``,
which the ECO stage mended to +0.04 ps; the stage works with a margin of 0 (see the ECO
section of ``flow/pfb_top/flow.mk``). The synthesized netlist has T23's cell count (42,968). The
commit that adds this record also records these figures in ``runs/signoff.csv``.

Own checks (``make own-checks``)
--------------------------------

- **Flat timing met at every corner and mode.** Setup at SS in func: +6.1 ps without
  borrowing at ``reg_addr[38]``; the paths through the lanes' data inputs (272 pins, 272
  endpoints): +56.9 ps at SS, +263.2 at TT, +387.3 at FF, the worst of each
  ``u_commutator/br_data[242]`` to ``u_lane7/pair_data[18]``. Hold: +23.6 / +12.1 / +1.5 ps
  in func and +27.6 / +12.1 / 0.0 ps in shift at SS / TT / FF.
- The top's clock report misses the figures of ``top_clock_tree``, and at SS the ``clk_core``
  lane pins now stand within 10.8 ps (T23: 8.3), the ``clk_half`` pins within 13.3 ps (T23:
  10.4); at TT 9.8 and 12.3, at FF 9.2 and 11.5 ps. The top's flops against the lanes' mean
  come -15.0 to +36.6 ps (``clk_core``) and -42.4 to +43.0 ps (``clk_half``) at SS against 20.
  The domain skews (54.8 and 85.3 ps at SS) and the SRAM leads (20.6 to 33.5 ps at SS, 0.9 to
  31.9 at FF) are met.
- Hold buffers: lane 4.62%, top 4.66% of standard-cell area (T23 4.18%); SLVT 10.9% and 14.5%
  of cells.
- Scan shift: 2 of 2 lane chains and 16 of 16 top chains; the exception proof and the
  four-state run passed.
- ``make`` ended with status 2, from the clock report alone.

Checks on bad inputs: ``make lane-abstract-bad`` (bd5f200) stopped the slow corner's view with
``br_in_swap clk_core hold_rising rise differs from its slacks by 1.00 ps across the slews``,
and ``make flat-timing-through-bad`` (c6aa88b) failed the paths into the lanes with a 500 ps
core clock (-443.1 ps, 160 of 272 endpoints).

Layout
------

.. image:: ../doc/images/pfb_top_T24_routed.png
   :width: 120

Release run (release 1.5)
-------------------------

Commit 7237bea adds this record's figures to ``runs/signoff.csv``. The clone was moved to it
once its build was done, and ``make signoff SIGNOFF_RECORD=--release`` ran there (07:18 to
08:03): it wrote the lane's views again with the same content, rebuilt no stage, and both
levels passed with the record item comparing every figure::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pfb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pfb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make`` ended with status 2, from the own clock report alone.

Hand-off
--------

``make handoff HANDOFF_RUN="T24 with L17"`` ran on the same clone after the release run, at
3e49e8e (08:16 to 08:47). At release 1.5's commit the top's view stopped on ``adc_valid``'s
``hold_falling`` arc, which the check-arc step did not time; 3e49e8e times falling-edge arcs at
their own clock edge and leaves the lane's view byte for byte the same. The top's views carry
728 check arcs, moved by the derates by up to 38.4 ps at SS, 29.2 at TT and 24.1 at FF. All
twelve cases timed from the hand-off alone passed, no endpoint more than 0.001 ps from the
project's timing of the routed databases (top at FF in shift: worst hold 0.038 ps, reference
0.038). The manifest names the checkout as dirty only for the run logs left untracked in the
clone's root.

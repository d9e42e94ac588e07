T15: one ``make signoff`` and ``make handoff`` from a clean checkout of a86d609 (lane L8, top T15)
====================================================================================================

A fresh clone of commit a86d609 with ``build/`` linked to an empty folder, started with::

    make signoff; make handoff

It built the lane (run L8) and the top (run T15) from the RTL, ran the sign-off command with
``--record`` on each level, then the own checks and the hand-off views. Lane on 8 threads, top
on 4 and detailed routing on 12, as the flow pins them. Times on this machine: the lane to its
views 41 min, the top to GDS 75 min (synthesis 05:03, placement 05:17, detailed routing done
06:08), the lane's sign-off 5 min, the top's 35 min.

This is the flow before commit fde282a: the trunk column at the clock entry (as run T11), the
``scan_clk`` wire of its own to the adc mux, and no repair on global routes.

The lane, L8
------------

The routed netlist and DEF are byte for byte those of run L7 (and L6); the GDS file differs
in its bytes and was not compared shape by shape. Its sign-off::

    SIGNOFF PASS pfb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane's figures in ``runs/signoff.csv`` are unchanged by this run.

The top, T15
------------

The flow's final report (``6_final_report``, setup estimated at WC)::

    placed standard cells              47653
    standard-cell area                 7114.0 um2
    SLVT share of cells                17.4 %
    worst slack max -12.98
    tns max -102.65

Its sign-off::

    SIGNOFF OPEN pfb_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that failed stands on its ``signoff/pending`` row::

    fail setup/func/SS -0.014856 ns (at least 0), cfg_out_ready to u_config/out_valid_q$_SDFFE_PN0P_/D; 22 of 17673 endpoints miss, by 0.1289 ns in all
    fail hold/func/FF -0.009936 ns (at least 0), u_skew1/held_word[46]$_DFFE_PP_/QN to u_skew1/held_word[58]$_DFFE_PP_/SI; 5 of 17617 endpoints miss, by 0.01673 ns in all
    fail hold/shift/FF -0.009936 ns (at least 0), u_skew1/held_word[46]$_DFFE_PP_/QN to u_skew1/held_word[58]$_DFFE_PP_/SI; 7 of 17654 endpoints miss, by 0.01954 ns in all
    fail slew/func/SS 73 pins over; worst place10112/Y 0.4391 ns (at most 0.32), place10186/A 0.4077 ns (at most 0.32)
    fail slew/func/TT 24 pins over; worst place10186/A 0.3977 ns (at most 0.32), place10015/A 0.3539 ns (at most 0.32)
    fail slew/func/FF 45 pins over; worst place10186/A 0.3928 ns (at most 0.32), u_ingest/_06709_/B 0.3529 ns (at most 0.32)

The shift mode's figures at SS and TT are met (hold +21.4 and +2.8 ps); run T13 had -38.5 ps at
FF on 151 ingest endpoints in shift, T15 has -9.9 ps on 7, all on one scan path inside
``u_skew1``. Grid, IR drop (0.53% on each rail, 3.71 mV in lane 7), clocks, crossings, DRC,
LVS, routing, power (319.2 mW), mutants, rtl, equiv and gatesim pass.

.. list-table::
   :header-rows: 1

   * - item
     - T13
     - T15
   * - setup, func, SS
     - -13.1 ps, 7 endpoints
     - -14.9 ps, 22 endpoints (``cfg_out_ready``)
   * - hold, func, FF
     - -8.0 ps, 13 endpoints
     - -9.9 ps, 5 endpoints (a scan path in ``u_skew1``)
   * - hold, shift, SS / TT / FF
     - met / -18.4 / -38.5 ps
     - met / met / -9.9 ps (7 endpoints)
   * - slew over 320 ps, SS / TT / FF
     - 108 / 61 / 62 pins
     - 73 / 24 / 45 pins (439 ps on a lane bus buffer)

Own checks
----------

Clock report (SPEF), SS: clk_core trunk 304.2 to 318.0 ps (330 allowed), lane pins within
13.7 ps (clk_core) and 14.3 ps (clk_half) against 10 allowed, clk_half minus clk_core at the
lane pins -7.2 to +5.7 ps, top flops -26.7 to +51.7 ps (clk_core) and -31.0 to +45.4 ps
(clk_half) against 20 allowed, largest SRAM lead 53.9 ps at the profile SRAM (35 allowed).
Insertion 537.8 / 556.2 / 230.2 ps and domain skew 78.4 / 76.4 / 58.5 ps are met. The report
fails on its seven missed figures, as it must.

Cell mix: SLVT 17.2% of the top's cells and 11.0% of the lane's (28% allowed).

Hold buffers: 3,497 on the top, 5.01% of its cell area (scan 3.32%, top-level ports 0.43%,
macro pins upstream 0.46%, one clock 0.55%, shift mode only 142 buffers, 0.20%); the lane's
4.46%. Both under 8%.

Flat timing (``make flat-timing``, every lane's SPEF on its instance)::

    FAIL flat setup SS func  worst   -15.7 ps  total    -149.5 ps     25 endpoints violated
    PASS flat hold  SS func  worst    21.4 ps  total       0.0 ps      0 endpoints violated
    PASS flat hold  TT func  worst     2.8 ps  total       0.0 ps      0 endpoints violated  (required by the specification)
    PASS flat hold  TT shift worst     2.8 ps  total       0.0 ps      0 endpoints violated  (required by the specification)
    FAIL flat hold  FF func  worst    -9.9 ps  total     -16.7 ps      5 endpoints violated
    FAIL flat hold  FF shift worst    -9.9 ps  total     -19.5 ps      7 endpoints violated

Every loaded driver is annotated in each session; the other sessions pass. The worst flat
hold paths at TT are the same in both modes, the scan path inside ``u_skew1`` that misses
at FF (``build/reports/pfb_top/flat_TT_*.hold.paths``)::

    func   +2.8 ps  u_skew1/held_word[46]$_DFFE_PP_ -> u_skew1/held_word[58]$_DFFE_PP_
    func  +10.9 ps  u_skew1/held_word[62]$_DFFE_PP_ -> u_skew1/held_word[48]$_DFFE_PP_
    shift  +2.8 ps  u_skew1/held_word[46]$_DFFE_PP_ -> u_skew1/held_word[58]$_DFFE_PP_
    shift +10.9 ps  u_skew1/held_word[62]$_DFFE_PP_ -> u_skew1/held_word[48]$_DFFE_PP_

The four-state run (``XCHECK PASS``, 596 cycles, no unknown value), the exception proof (``EXCEPTION PROOF PASS:
0 failed``, 42 lockup latches) and the scan shift pass: lane 2 of 2 chains, top 16 of 16
(2,862 shifts each, every bit compared).

``make signoff`` ended with status 2, because the top's clock report and flat timing fail on
the figures above, which stand in ``signoff/pending``.

Release bars
------------

``signoff run signoff/pfb_lane.toml --release`` on the same checkout::

    SIGNOFF PASS pfb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/pfb_top.toml --release`` on the same checkout refused the top::

    SIGNOFF FAIL pfb_top (not signed off): 26 passed; failed: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Slack and electrical fail on the figures above, which the release bars do not let stand on
their pending rows. Levels and record failed for a fault of this run's procedure, not of the
design: the lane's ``--release`` run had been given its own ``--out`` folder, and it wrote the
lane's GDS again, so the top's run found no lane run in ``build/signoff/pfb_lane`` that had
judged that GDS (``no run of its own has judged this GDS``) and counted the top's power
without the lanes (101.48 mW against the recorded 319.21 mW). The top's ``--release`` run was
not repeated with the lane's run in its default folder.

Hand-off
--------

``make handoff`` first ran ``make lane-abstract``, which wrote the lane's views again with new
dates. The top's synthesis reads them, so the top was rebuilt from synthesis before its views
were written. The rebuilt ``3_place.def``, ``6_final.v`` and ``6_final.odb`` are byte for byte
T15's. Commit eaa592a keeps a view whose content has not changed, with its date.

The hand-off then ended with status 0 and wrote 24 files with ``build/handoff/MANIFEST.txt``
(written by ``scripts/handoff_manifest.py``), 09:24 UTC. An excerpt::

    Checkout: a86d6092142b1258bca1de15b429796cf368da9a-dirty (working tree not clean, 1 paths changed or untracked)
    - pfb_lane/pfb_lane.v is identical to build/pfb_lane/results/6_final.v
    - pfb_top/pfb_top.v is identical to build/pfb_top/results/asap7/pfb_top/base/6_final.v
    - pfb_top/pfb_top_SS.spef is identical to build/pfb_top/results/asap7/pfb_top/base/6_final.spef apart from the *DATE line
    pfb_lane/pfb_lane.gds          54137090  de31e2eefd77a8756c597a52a2ad281b4733f8fdededf56ba6e774abc0bd5fc4
    pfb_top/pfb_top.gds           144712100  9134273097e86d6865266be7879a5bf5d2d096bbab1e6c2366f8b7b148c80372
    pfb_top/pfb_top.lef              225263  b616009559a9268337db2d674fbb2a024c35a5826c61e046602d57aa5e1c3792

The one changed path that makes the checkout "dirty" is ``runs/signoff.csv``, which the
sign-off command's ``--record`` had written; its rows are in this repository. The set holds,
for each level, GDS, LEF, Liberty at SS, TT and FF, the logical and physical netlists, SPEF at
each corner and the SDC of each mode. The lane's GDS in it is the one that the lane's
``--release`` run wrote again (its bytes differ from the first build's, as every GDS write
does here).


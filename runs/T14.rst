T14: scan clock of the adc tree from the trunk, east taps in the lane gaps, repair on global routes
======================================================================================================

Run T13's placement (the flow of commit 74534db to placement, views of lane run L6; its
``3_place.def`` is byte for byte the one that the clean checkout of a86d609 builds, run T15)
with the clock structure and repair sessions of this run from the tree on, each idea judged
on global-route parasitics before any detailed routing. Sessions on 4 threads. The flow's own
timer in six sessions, one for each corner and mode, with parasitics estimated from the
global routes (``estimate_parasitics -global_routing``) gave the figures below; they are not
sign-off figures.

Causes found in run T13
-----------------------

- **Shift hold in the ingest.** In shift mode ``scan_clk`` reached the ``clk_adc`` mux, 340 um
  north of its port beside the ``clk_adc`` port, on a wire of three repair buffers. The
  placement estimate put each 111 um segment at 20 fF where the extraction found 9.3 fF, so the
  repair sessions saw the ``clk_adc`` flops 130 ps ahead of the ingest's ``clk_core`` flops at
  SS, and the routed top had them 205 ps ahead (``u_ingest/store[2][73]`` to
  ``out_data[73]``: 460 against 590 ps on the estimate, 356 against 559 ps at sign-off).
- **Slew after routing.** ``place10099`` (BUFx2) drove 230 um of M7 to ``u_lane5/br_in_data[16]``:
  40 fF and 242 ps on the estimate, 61 fF and 417 ps on the extracted wire, which runs in a
  bus beside its neighbours.

Tries, judged on global routes
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 11 11 11 11

   * - try
     - change
     - setup, func, SS
     - hold, func, FF
     - hold, shift, FF
     - slew pins, SS
   * - a
     - adc mux's scan input from the ``clk_core`` trunk's north branch; repair wire limit 120 um
     - -22.5
     - -16.1
     - -43.2 (``corr_out``)
     - 4
   * - b
     - scan input from the trunk's root net instead; east-strip taps moved into the lane gaps
     - -20.4
     - -6.2
     - -9.5
     - 23
   * - c
     - a buffer every 60 um on the north arm's branch and the scan branch
     - -22.9
     - +0.5
     - -5.5
     - 18
   * - d
     - slew margin 30%; sessions on global routes (FF hold in both modes with 15 ps margin,
       then SS)
     - -52.9
     - +5.2
     - -13.8
     - 0
   * - e, before the sessions on global routes
     - as d, with the slow-corner session first and 5 ps of hold margin
     - -33.6
     - +1.6
     - -4.6
     - 8
   * - e
     - (the flow of commit fde282a)
     - -53.7
     - +6.0
     - +6.0
     - 0

Try a: with the scan input on the north arm's branch the ``clk_adc`` flops came 87 ps after
the ``clk_core`` flops at WC, which no pad can take back::

    Scan entry at WC: clk_adc flops 616.6 ps, clk_core flops 529.6 ps
    Scan entry: the clk_adc tree is 87.0 ps late, no pad

and the ``clk_half`` east-strip taps were 62 ps later at FF on the global routes than on the
estimate (``clock_half_east_6``: 71 ps on the estimate, 133 ps on the global routes, its
leaf's load 36 against 55 fF). The tree builder had moved each tap to its sinks, across its
lane; no layer above a lane runs east and west, so the wire went round through a gap.
From the root net (try b) the scan entry needed no pad (526.7 against 529.9 ps at WC), the
ingest's shift misses are gone, and with the east taps in the gaps ``corr_out`` passes.

Try b left the north arm's ports failing both ways: ``cfg_out_data[27]`` 90 ps early at SS
(setup -20.4 ps from ``cfg_out_ready``) while ``buffer_entry`` missed hold at FF from
``cfg_in_data``. The arm hangs on one 177 um branch whose delay is the wire's. With a buffer
every 60 um (try c) hold at FF is met in ``func``; setup from ``cfg_out_ready`` stays at
-22.9 ps, now on a region-0 flop: the port's reference flop (``u_skew2/align_sample[1]``, 588 ps
late-derated) against the capturing flop (500 ps early-derated) and two hold buffers on the
port's shared input (33 ps at SS), which the fast-corner session put in for
``u_config/state[5]`` (+7.4 ps at FF with them).

Try d repaired on the global routes: slew came clean at every corner, but the fast-corner
session with 15 ps of hold margin inserted 353 hold buffers, and setup at SS fell to
-52.9 ps. Try e runs the slow-corner session first and holds 5 ps of hold margin on the
global routes. Hold is then met at every corner in both modes and no pin is over 320 ps, but
setup at SS falls from -33.6 to -53.7 ps, now on ``cfg_in_data[28]`` to
``u_config/buffer_entry[0][28]``: two ``HB4xp67`` delay cells, one from the sessions before
routing and one from the fast-corner session on the global routes, take 246 ps at SS on a
path whose logic is two ``AO21`` gates. Hold at FF on that path needs about 60 ps, because
the configuration unit's flops in the north arm clock later than the port budget's
reference flop at FF, and a delay cell is about three times slower at SS than at FF. The
configuration ports are the one class of miss that the sessions trade between the corners
and modes; their cause is the arm's clock against the lanes' mean arrival, which the own
clock report holds to 20 ps and which this structure does not yet meet.

Routed: try e
-------------

Try e is the flow of commit fde282a. Detailed routing on 12 threads, 0 violations in 42 min
(peak 26.1 GB), no overflow. The routed top is ``doc/images/pfb_top_T14_routed.png``. The
flow's own final report (``6_final_report``)::

    placed standard cells              48396
    standard-cell area                 7235.1 um2
    SLVT share of cells                17.2 %
    worst slack max 0.00
    tns max 0.00

``signoff run signoff/pfb_top.toml --only slack,electrical,clocks,ir`` (a partial run, no
sign-off) at commit fde282a::

    FAIL  electrical   13 of 14 items passed, 241 s
            fail pending/*: nothing fails under the pending row pfb_top:electrical: remove the row
    OPEN  slack        33 of 36 items passed, 242 s
            fail setup/func/SS: -0.0178 ns (at least 0), cfg_in_data[29] to u_config/buffer_entry[0][29]$_DFFE_PP_/D; 18 of 17673 endpoints miss, by 0.1317 ns in all
            fail hold/func/FF: -0.001148 ns (at least 0), u_config/reg_wdata[6]$_SDFFE_PN0P_/QN to bus_wdata[6]$_DFF_P_/D; 1 of 17617 endpoints miss, by 0.001148 ns in all
            fail hold/shift/FF: -0.002083 ns (at least 0), u_ingest/store[7][77]$_DFFE_PP_/QN to u_ingest/out_data[77]$_DFFE_PP_/D; 3 of 17654 endpoints miss, by 0.003234 ns in all

Every electrical item passes: no pin over 320 ps of slew at any corner, so the
``pfb_top:electrical`` row is removed. The slack row now gives these figures.

.. list-table::
   :header-rows: 1

   * - item
     - T15 (release, a86d609)
     - T14 (fde282a)
   * - setup, func, SS
     - -14.9 ps, 22 endpoints (``cfg_out_ready``)
     - -17.8 ps, 18 endpoints (``cfg_in_data``)
   * - hold, func, FF
     - -9.9 ps, 5 endpoints
     - -1.1 ps, 1 endpoint
   * - hold, shift, FF
     - -9.9 ps, 7 endpoints
     - -2.1 ps, 3 endpoints
   * - slew over 320 ps, SS / TT / FF
     - 73 / 24 / 45 pins
     - none

Clocks pass (16 of 16) and IR drop passes (0.40% on VDD, 0.38% on VSS, 2.83 mV at the skew-line
SRAM of lane 4).

Own clock report (SPEF), SS: clk_core trunk 289.0 to 317.7 ps, clk_half against clk_core at the
lane pins -12.2 to +6.1 ps, insertion 527.2 / 541.6 / 231.9 ps and domain skew 69.3 / 84.6 /
60.9 ps are met; lane pins within 28.8 ps (clk_core) and 15.0 ps (clk_half) against 10, top
flops -19.1 to +50.2 ps (clk_core) and -45.7 to +38.9 ps (clk_half) against 20, largest SRAM
lead 35.8 ps against 35. The clk_core lane pins split by half: lanes 0 to 3 at 307.7 to
317.7 ps, lanes 4 to 7 at 289.0 to 294.1 ps. T15 had the same split at 10 ps (304.2 to
318.0 ps). The one change of this run on the north half ahead of the lane pins is the scan
branch's buffer on the root net beside the north half's first branch point, whose load the
south half does not carry; whether it accounts for the extra 10 ps was not measured. That is
the next item for the trunk.

Flat timing (``make flat-timing``, every lane's SPEF on its instance)::

    FAIL flat setup SS func  worst   -51.6 ps  total    -277.5 ps     33 endpoints violated
    PASS flat hold  TT func  worst    14.1 ps  total       0.0 ps      0 endpoints violated  (required by the specification)
    PASS flat hold  TT shift worst    11.5 ps  total       0.0 ps      0 endpoints violated  (required by the specification)
    FAIL flat hold  FF func  worst    -1.1 ps  total      -1.1 ps      1 endpoints violated
    FAIL flat hold  FF shift worst    -2.1 ps  total      -3.2 ps      3 endpoints violated

The other sessions pass. Flat setup at SS is worse than the sign-off's -17.8 ps on the lane
views: its worst path runs from ``u_commutator/br_data[240]`` into ``u_lane7/pair_data[16]``
through four of lane 7's hold buffers, and lane 7 is in the south half, whose clk_core pin
comes about 20 ps before the north half's. The lane-boundary paths see the lane-pin spread
that the lane's timing view hides, so balancing the two halves again comes first.

Hold buffers: 3,160, 4.45% of the top's cell area (T15: 3,497, 5.01%). Those on paths that
only shift mode times fell from 142 (T15) to 16, since the clk_adc and clk_core trees now take
``scan_clk`` together.


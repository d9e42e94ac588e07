T14: scan clock of the adc tree from the trunk, east taps in the lane gaps, repair on global routes
======================================================================================================

Run T13's placement (the flow of commit 74534db to placement, views of lane run L6) with the
clock structure and repair sessions of this run from the tree on, each idea judged on
global-route parasitics before any detailed routing. Sessions on 4 threads. The flow's own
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
-52.9 ps. The flow now runs the slow-corner session first and holds 5 ps of hold margin on
the global routes (try e).

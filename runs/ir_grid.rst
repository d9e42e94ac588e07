Top grid from the IR-drop map of run T7
=======================================

Run T7 missed static IR drop at the top: 6.73% on VDD and 7.00% on VSS against the
specification's 2.0% share for the top level. We read the drop map of the sign-off analysis,
changed the grid in ``flow/pfb_top/pdn.tcl`` and judged the change with the same analysis on
the T7 database, without a new flow run.

How the analysis sees the top
-----------------------------

The sign-off analysis feeds each net over the top's M7 pin straps along their whole length,
so M7 itself carries no drop. Every millivolt lies below M7: in the V6 arrays, the M6 and M5
straps, the V2 to V4 stacks from the rails up to M5, and the 0.018 um M1 and M2 rails. A lane
is lumped at the middle of each of its 16 M6 pin straps (27.2 mW a lane, 2.4 mA a strap), and
an SRAM at the middle of its M4 bars (7.5 mW for a skew-line SRAM, its Liberty power at the
workload plus the specification's 2.0 mW).

The specification's layer limits put the top's signals and supply pins on M7 at most, so there
is no mesh on M8 and M9. It would not change the figure either, because the analysis already
takes M7 as ideal.

Where T7 dropped
----------------

The sign-off command on T7::

    fail drop/VDD: 6.7296 % (at most 2), 47.1 mV at clone_1_clock_adc_root (43.254, 698.49)
    fail drop/VSS: 6.9967 % (at most 2), 49 mV at clone_1_clock_adc_root (43.254, 698.22)

- **Ingest corner.** ``clone_1_clock_adc_root`` (``BUFx12f``, 0.39 mW, driving the 1,318 ingest
  flops on one net) stands at the west end of a row on the notch's east face. The first M5
  pair stood 2.4 um east of it, so its current ran along rails fed from one side only and then
  up one via stack. The drop falls from 6.7% at the buffer to 2.7% at that strap.
- **Channels between the lanes.** The rows stop 1.08 um short of a lane, and the grid's macro
  halo was also 1.08 um. The M5 straps therefore ended before the outermost rail of each
  channel, which had no via to M5 and was fed only from its ends, 130 um apart. VSS read
  2.27% at ``clkbuf_0_clock_half_top`` between lanes 3 and 4, and 1.5 to 2.2% along that rail.
- **Row ends beside the SRAMs.** The rows east of the skew-line SRAMs start 3.1 um from the
  next M5 pair: 1.79% on VDD at ``clkbuf_1_1_3_clock_core_sram``.
- **Lanes.** 1.43% on VDD and 1.38% on VSS. The nearest M7 straps crossed the lanes 4.6 and
  6.2 um from the point where the analysis puts a lane's current, which then ran along the
  lane's own M6 pins.
- **Skew-line SRAMs.** 1.15%. Two M5 straps of each net crossed each SRAM, and their current
  went up to M6 through 2-cut V5 vias 5.4 um apart.

Over all pins, the 99.9th percentile was 0.70% on VDD and 0.80% on VSS.

The new grid
------------

.. list-table:: Top grid
   :header-rows: 1
   :widths: 26 32 42

   * - layer
     - T7
     - now
   * - M1, M2 rails
     - 0.018 um on every row
     - unchanged
   * - M5
     - 0.12 um pairs every 5.4 um
     - 0.12 um pairs every 2.7 um, the first 0.2 um inside the notch's east face
   * - M6
     - 0.288 um pairs every 5.4 um
     - 0.288 um pairs every 2.7 um
   * - M7, the supply pins
     - 0.544 um pairs every 10.8 um, 21 a net
     - the same pitch, one pair on the lane column's centre line (x = 151.4 um), 20 a net
   * - grid halo at lanes and SRAMs
     - 1.08 um
     - 0.54 um
   * - VDD vias: V2 to V4 stacks, V5, V6
     - 15,656, 1,924, 2,500
     - 33,476, 7,369, 3,506

The M5 pitch and the halo carry most of the gain. No point of a rail is now more than
1.35 um from a via stack, or 2.7 um at a row end, the rows at the notch face start beside an
M5 pair, and the M5 straps reach the outermost rail of each channel. M6 at the same pitch
halves the current in each V5 array over the SRAMs. The script computes the offsets of M5 and
M7 from the rows and the lane instances.

The M7 pair over the lane column's centre line serves the lumped lane of the analysis, not a
physical current. A lane draws its current along all of its M6 pins, where V6 arrays every
10.8 um cost well under a millivolt. With the nearest pairs 4.6 and 6.2 um off the centre
line, as in T7, the lanes read 1.4%. The remaining 0.53% is mostly the 6-cut V6 array next to
that point, whose cut pitch the deck's V6 spacing sets.

How it was judged
-----------------

We removed the supply wires and pins from a copy of T7's routed database, ran ``pdn.tcl`` and
pdngen on it, and ran ``signoff run ... --only ir`` with a scratch copy of
``signoff/pfb_top.toml`` whose files point at that copy, at the T7 netlist and at the lane
views of run L6. Each analysis took 11 to 13 minutes. Rebuilding T7's own grid this way gave
its wires and vias and its 6.7296% and 6.9967% exactly, so the rebuild adds no error of its
own. On the new database the grid check passed (7 of 7 items), and the script gives the same
grid on T7's floorplan database.

.. list-table:: Static IR drop on the T7 database
   :header-rows: 1
   :widths: 30 14 14 28 14

   * - grid
     - VDD
     - VSS
     - worst beyond 5 um of the clk_adc clone
     - pins over 1%, VDD / VSS
   * - T7
     - 6.73%
     - 7.00%
     - 2.27%, channel rail
     - 63 / 151
   * - new, but M5 every 5.4 um
     - 6.59%
     - 6.88%
     - 1.59%, row end east of an SRAM
     - 40 / 35
   * - new, but M6 every 5.4 um
     - 1.95%
     - 2.18%
     - 0.74%, row ends west of the SRAMs
     - 9 / 10
   * - new (``pdn.tcl``)
     - 2.23%
     - 2.01%
     - 0.53%, lanes
     - 9 / 9
   * - new, with 0.216 um M5 straps
     - 1.47%
     - 1.48%
     - 0.53%, lanes
     - 2 / 2

.. list-table:: T7 grid against the new grid, VDD / VSS
   :header-rows: 1
   :widths: 50 25 25

   * - place
     - T7
     - new
   * - ``clone_1_clock_adc_root``, notch face
     - 6.73 / 7.00%
     - 2.23 / 2.01%
   * - channel rail, ``clkbuf_0_clock_half_top``
     - 0.11 / 2.27%
     - 0.07 / 0.05%
   * - row end east of skew-line SRAM 1 (``wire11922``)
     - 1.79 / 1.38%
     - 0.47 / 0.44%
   * - each lane
     - 1.43 / 1.38%
     - 0.53 / 0.53%
   * - skew-line SRAM 1
     - 1.15 / 1.14%
     - 0.40 / 0.38%
   * - 99.9th percentile of all pins
     - 0.70 / 0.80%
     - 0.22 / 0.22%

At T7's power the new grid still reads 2.23% on VDD, all of it at the clone and its
neighbours on the same rail. The 0.55 mA of that one buffer sees about 28 ohm to the M7 pins,
most of it in its via stack. The next run's clk_adc tree removes that load. Away from it no
standard cell reads over 0.47%, and the strongest of them draw at most 0.054 mW at the
workload. Wider M5 straps bring the clone under 2% too, but they cost about twice the routing
resources of the chosen grid (below). We keep the 0.12 um straps, and the wider ones remain
the fallback if a cell of that strength must stand at a row end.

Routing cost
------------

.. list-table:: Routing room, T7 grid against the new grid
   :header-rows: 1
   :widths: 10 30 30 30

   * - layer
     - spine track length under supply straps
     - T7's signal wires in the spine
     - global routing resources of the die
   * - M3
     - via stacks only
     - 24.1%
     - 1,930,660 to 1,841,761 (-4.6%)
   * - M4
     - via stacks only
     - 5.2%
     - 1,466,827 to 1,429,643 (-2.5%)
   * - M5
     - 6.3% to 14.3%
     - 21.7%
     - 1,451,144 to 1,353,420 (-6.7%)
   * - M6
     - 12.4% to 27.6%
     - 2.8%
     - 952,096 to 831,261 (-12.7%)
   * - M7
     - 11.0% to 14.0%
     - 11.3%
     - 953,150 to 944,685 (-0.9%)

The M7 pitch is unchanged. Its share in the spine rises only because five of the shifted
pairs now fall within the spine's 45.8 um, where four did before. Global routing of T7's nets
on the new grid (the tree database, the flow's layer settings) ended without overflow, with
669,476 um of wire against 662,141 um and M5 used to 19.3% against 18.6%. With 0.216 um M5
straps the same routing lost 12.3% of M3 and 13.6% of M5, and needed 679,463 um.

Estimates and open points
-------------------------

The figures above are estimates:

- cells, placement, power and workload are T7's, with the unbuffered clk_adc net;
- T7's signal routing never saw the new straps, so the database has shorts between them and
  serves the grid alone;
- the routing cost comes from global routing and from track counts, not from detailed routing;
- the figure stops at the M7 pins, and the chip grid's drop above them is not counted.

The next full run must confirm:

- the drop on its own database and power, with the buffered clk_adc tree, against 2.0%;
- DRC of the new straps and vias (twice the V2 to V4 stacks, the M5 pair 0.2 um inside the
  notch face beside the ADC pins, the M5 and M6 straps that now come within 0.7 um of the
  lanes where T7's kept 1.2 um, and the V6 arrays at their new places on the lanes' M6 pins),
  which was not run here;
- detailed routing and timing in the spine with the M5 and M6 straps at 2.7 um, the clock
  trunks in the channel beside the lanes included.

pdngen reports one warning, ``PDN-0110`` at (215.28, 451.24) um. A short M6 VSS piece cut by
lane 3's halo gets no via to M5, which costs nothing in the analysis.

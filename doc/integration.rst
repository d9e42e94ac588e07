===========================
Ponza-PFB integration notes
===========================

The hub chip places four Ponza-PFB blocks (``pfb_top``), one for each polarization of its two
carriers. Each copy is a hardened L-shaped block with eight lanes, nine SRAMs and its own
ADC deserializer, which stands in the block's notch at the south-west beside the analog front
end. The block takes its ADC words on the notch's inner faces, its configuration on the north
edge and its core clock on the notch's east face, and it hands its eight subcarriers to their
equalizers across the east edge.

These notes give what the chip needs to place, power, clock, reset and test the block. Ports,
formats and the configuration protocol are in the interface specification, and the
derivations are in the specification.

These notes go with release 1.0, commit a86d609: one ``make signoff`` and one ``make
handoff`` from a clean checkout of it (runs L8 and T15). The lane is signed off (L8, as L6).
The top is not: T15 misses setup on the ``cfg_out_ready`` paths, hold at FF on one scan path
and slew on some pins, and a few of the project's own clock targets, which "Open items"
lists. A figure marked with a run comes from that run.

Outline
=======

.. list-table:: Outline
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - bounding box
     - 223.344 x 779.760 um (174,155 um2), frozen at RTL freeze
   * - notch, south-west, not part of the block
     - 40.176 x 725.760 um
   * - north arm
     - the full width, 54.0 um high, with the configuration unit, the profile SRAM and the
       ingest at the inner corner
   * - lane column
     - eight lanes of 126.576 x 85.590 um on the east side at a 90.72 um pitch, lane 0 at
       the north
   * - rows
     - 2.16 um inside every edge of the L
   * - origin
     - the bounding box's south-west corner, which is the notch's
   * - orientation
     - built and checked in R0 only

The outline was snapped to 0.432 um in x and 2.16 um in y. Placing the origin on that grid
keeps the block's M4 and M5 pins on the kit's 0.048 um tracks.

The block's SRAMs are the kit's ``fakeregfile_128x64`` (eight) and ``fakeram7_256x32`` (one).
They have no layout and only a typical Liberty view, so DRC and LVS took them as black boxes
and every timing figure that rests on them is an estimate. The chip must put real memories of
the same footprint and pins in their place.


Pins and layers
===============

Every pin is 0.024 um wide and reaches 0.384 um into the block. Pins are on M5 on the
north-facing and south-facing edges and on M4 on the east-facing and west-facing ones. Pins in
a run stand 0.384 um apart, and the ``eqK`` pins follow the positions of the lane's own pins.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 38 44 18

   * - ports
     - place
     - layer
   * - ``cfg_*`` (70 pins)
     - north edge, centred above the spine
     - M5
   * - ``eqK_data``, ``eqK_valid``, ``eqK_corr``
     - east edge, each pin level with its pin on lane K
     - M4
   * - ``clk_adc``, ``adc_valid``, ``adc_data[63:0]``
     - notch's east face, from 1.92 um below the inner corner southwards, ``adc_data[63]``
       first
     - M4
   * - ``adc_data[127:64]``
     - notch's north face, from 1.92 um west of the inner corner westwards,
       ``adc_data[64]`` first
     - M5
   * - ``clk_core``, ``scan_clk``
     - notch's east face at the lane column's mid-height, ``scan_clk`` four pitches below
     - M4
   * - ``rst_core_n``, ``half_sync``, ``scan_mode``, ``scan_en``, ``rst_adc_n``
     - notch's east face, in this order from eight pitches below ``clk_core``
     - M4
   * - ``scan_in[2j]``, ``scan_in[2j+1]``, ``scan_out[2j]``, ``scan_out[2j+1]``
     - notch's east face, level with lane j
     - M4

Keep-outs:

- The block routes M1 to M7. Its M7 carries the supply straps and north-south signal wires
  over the whole L, lanes included, so the chip may route over the block on M8 and M9 only.
- The notch belongs to the chip. In the block's database every layer from M1 to M7 is
  obstructed over the notch up to 0.1 um short of its two inner faces, so the pins there stay
  reachable from the notch.
- The block adds no halo of its own. The chip must leave room on M4 and M5 outside every
  face that carries pins.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no power gating. Its supply pins are the
M7 straps, 0.544 um wide in ``VDD`` and ``VSS`` pairs at a 10.8 um pitch, which run north to
south over the whole L, one pair centred on the lane column. The chip's grid must drop onto
these straps from M8. Inside, the straps join the lanes' M6 pins.

Static IR drop is limited to 3% per rail inside the block, split between its levels because
their drops add. The block's analysis takes ideal supplies at the M7 straps, so any drop on
the chip's grid up to the straps comes on top of the 3%, and the chip must budget for it.

.. list-table:: IR-drop shares
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - share, at TT's 0.70 V
     - measured
   * - lane
     - 1.0%, 7 mV
     - 0.40% on ``VDD``, 0.37% on ``VSS`` (run L6)
   * - top
     - 2.0%, 14 mV
     - 0.53% on ``VDD`` and on ``VSS``, 3.7 mV in lane 7 (run T15)
   * - chip grid to the M7 straps
     - the chip's own
     -

The workload draws 319.2 mW a block at TT (run T15, the sign-off command's figure), of which
each lane counts with the 27.2 mW of its own workload (run L6). The skew-line SRAMs count 2.0 mW each and the profile SRAM 0.8 mW.


Clocks
======

Three clocks enter as pins. ``clk_half`` is made inside, from ``clk_core`` divided by two.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 14 12 20 20

   * - clock
     - source
     - period
     - insertion limit
     - mean insertion at the top's flops, SS / TT / FF (T15)
     - largest insertion, SS / TT / FF (T15)
   * - ``clk_core``
     - chip PLL
     - 1.000 ns
     - 600 ps
     - 488 / 376 / 313 ps
     - 538 / 410 / 340 ps
   * - ``clk_half``
     - divided on the block
     - 2.000 ns
     - 710 ps
     - 499 / 386 / 323 ps
     - 556 / 427 / 357 ps
   * - ``clk_adc``
     - ADC deserializer, asynchronous
     - 1.1428 ns
     - 350 ps
     - 206 / 156 / 129 ps
     - 230 / 173 / 143 ps
   * - ``scan_clk``
     - tester, shift only
     - 10 ns
     -
     -
     -

Arrivals count from the pin, ``clk_half`` from the ``clk_core`` pin, and come from the
project's clock report on the extracted wires, which leaves out the SDC's driving cell at the
pin. Every insertion limit is met in T15 (release 1.0) at every corner.

The chip's clock tree must give the following at the pins:

- ``clk_core``. A driver of about ``BUFx4`` strength close to the pin, as the block's SDC
  assumes. The chip balances the pin as a sink whose insertion is the block's mean arrival
  above, because every ``clk_core`` port budget counts from that arrival. Any skew between
  the chip's interface flops and that arrival, at any corner, comes out of the chip's share.
  The block allows 30 ps of setup and 10 ps of hold uncertainty on ``clk_core``, and PLL
  jitter beyond that is not covered.
- The equalizers' 500 MHz clock. It must come from the same PLL, with its rising edges on the
  block's ``clk_half`` edges, which reach the block's flops at the mean arrival above, 10 to
  12 ps after ``clk_core``'s (T15). The block learns the equalizers' phase from
  ``half_sync`` only.
- ``clk_adc``. The ADC's window, 40 ps to 400 ps after the rise, counts at the pins, so the
  chip keeps the clock and the 129 data pins matched from the deserializer to the notch. No
  balance with the block's tree is needed.
- ``scan_clk``. 100 MHz from the tester in shift. The chip holds ``scan_clk`` low in
  functional mode, and ``clk_core`` and ``clk_adc`` low in shift.


Port budgets
============

The block is timed with each budget below outside it. Delays count from the block's mean
clock arrival at the registers on the port's paths, except at the ADC port, which counts from
the clock at the pin. Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every
output as loaded with 4 fF, so a longer wire on the chip side needs a buffer beside the pin,
and its delay counts in the chip's share.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``adc_data``, ``adc_valid``
     - ``clk_adc``
     - 400 / 40 ps, at the pin
     -
   * - ``cfg_in_data``, ``cfg_in_sop``, ``cfg_in_valid``, ``cfg_out_ready``, ``half_sync``
     - ``clk_core``
     - 550 / 0 ps
     -
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_sop``, ``cfg_out_valid``
     - ``clk_core``
     -
     - 550 / 0 ps
   * - ``eqK_corr``
     - ``clk_half``
     - 900 / 0 ps
     -
   * - ``eqK_data``, ``eqK_valid``
     - ``clk_half``
     -
     - 900 / -60 ps
   * - ``scan_in`` in functional mode
     - ``clk_core``
     - 450 / 0 ps
     -
   * - ``scan_out`` in functional mode
     - ``clk_core``
     -
     - 100 / 0 ps
   * - every data port in shift, ``adc_*`` excepted
     - ``scan_clk``
     - 6,000 / 0 ps
     - 6,000 / 0 ps
   * - ``adc_*`` in shift
     - ``scan_clk``
     - 3,000 / 0 ps
     -
   * - ``rst_core_n``, ``rst_adc_n``
     - asynchronous
     - 500 ps to the synchronizer, no hold check
     -

The minimum output delay of -60 ps on ``eqK_data`` and ``eqK_valid`` is the equalizers'
receiver hold. The block keeps the words stable for 60 ps plus 10 ps of uncertainty past its
mean ``clk_half`` arrival. The lane's word register drives them, and the lane holds them about
140 ps past its clock. In run T7 every output met its hold in functional mode at SS, TT and
FF, the worst by 21.9 ps at FF (``scan_out[9]``), so the equalizers' clock may lag the block's mean
``clk_half`` arrival by up to that much. This figure was not read again on run T9.

``half_sync`` is high in the ``clk_core`` cycle before each of the equalizers' ``clk_half``
rising edges. After a core reset the block's divider waits, with ``clk_half`` stopped, for
the first ``half_sync`` of 1 and starts in that phase. Later pulses that agree are ignored.
A pulse that disagrees sets ``HALF_PHASE_ERROR`` and does not move the divider, and only a
core reset realigns it. The equalizers must therefore pulse ``half_sync`` before the block
can leave a core reset.


Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 34 50

   * - pin
     - domains
     - timing
   * - ``rst_core_n``
     - ``clk_core`` and ``clk_half``, every lane
     - asynchronous, active low, two-flop synchronizer on ``clk_core``
   * - ``rst_adc_n``
     - ``clk_adc`` (ADC capture, FIFO write side)
     - asynchronous, active low, two-flop synchronizer on ``clk_adc``

The block asks for no order between the two resets. Either one alone empties the ingest
FIFO, and the FIFO drops ADC words until both domains are out of reset. Each pin must stay
low for at least two cycles of its own clock with the clock running, since the synchronizers
act on clock edges. At power-up both can stay low until ``clk_core`` and ``clk_adc`` run and
``half_sync`` pulses, and then be released in either order.

A core reset alone does the following:

- It closes the ports first. ``cfg_in_ready`` and ``cfg_out_valid`` fall 3 to 5 ``clk_core``
  edges after the pin falls, without a transfer if one was offered, and ``eqK_valid`` falls at
  the next ``clk_half`` edge. A configuration packet in flight is lost and gets no response.
- It returns every register to 0, empties the pipelines and the FIFO, restarts the skew lines
  and the rate accumulators and stops ``clk_half``. The profile SRAM keeps its content.
- It ends with the divider restarted on ``half_sync``. The ports open 23 to 32 ``clk_core``
  edges after the pin rises, when ``half_sync`` pulses every other cycle.

An ADC reset alone does the following:

- The last word taken is the one offered after the second ``clk_adc`` rise after the pin
  falls. Every later word is dropped until the one offered after the 19th rise after the pin
  rises, which is taken.
- Every word written before it is still delivered. It touches no register and leaves the core
  domain running, so the data path sees only a gap in the valid words.

The ADC port has no ready, so words offered while the write side holds are lost. In shift the
reset synchronizers are bypassed and the internal resets stay inactive.


Scan
====

In test ``scan_mode`` is 1 and static, and ``scan_en`` selects shift. In shift ``scan_clk``
drives every tree through the muxes at their roots, the divider and the reset synchronizers
are bypassed, and ``scan_en`` opens the clock gates. Capture is not timed as a mode of its
own, and no test patterns beyond the shift test have been generated.

Chain k enters at ``scan_in[k]``, runs through chain k mod 2 of lane floor(k/2) (2,368 flops,
run L6), returns through a lockup latch and runs through a segment of top flops to
``scan_out[k]``.

.. list-table:: Scan chains (run T15)
   :header-rows: 1
   :widths: 18 30 32 20

   * - chains
     - lane, lane chain
     - top segment
     - flops in all
   * - 0, 8
     - lane 0 and lane 4, chain 0
     - 493 flops in a band of height beside the lane, ending on a ``clk_core`` flop next to
       the chain's port
     - 2,861
   * - 1 to 7, 9 to 15
     - lane floor(k/2), chain k mod 2
     - 494 flops, the same way
     - 2,862

The chains hold 45,790 scan flops, 37,888 in the lanes and 7,902 at the top, and 42 lockup
latches (``DLLx1``, run T15): one where each chain leaves its lane, and one where a chain
changes clock or clock tree branch between flops of the same edge. The bands of chains 0 to 3
hold the ingest's ``clk_adc`` flops. One load of the longest chain takes 2,862 shifts, 28.6 us
at 100 MHz. The shift simulation on the routed netlist of T15 passes through all 16 chains
(``make scan-shift-top``).

Open items
==========

These stand in ``signoff/pending`` with their figures (run T15).

- Setup in ``func`` at SS, -14.9 ps on 22 endpoints from ``cfg_out_ready``: the
  configuration unit's flops clock up to 50 ps off the lanes' mean arrival, against which
  the port budget counts, and the port's input carries two hold buffers for FF.
- Hold at FF, -9.9 ps in ``func`` (5 endpoints) and in shift (7), on one scan path inside
  ``u_skew1``. Hold in shift is met at SS and TT.
- Slew over 320 ps on 73 pins at SS (439 ps at worst), on bus buffers to the lane pins and the
  ingest's read select.
- Clock targets of the project's own report: the lane pins within 13.7 ps (``clk_core``) and
  14.3 ps (``clk_half``) against 10, the top flops -31 to +52 ps from the lanes' mean arrival
  (20 allowed), and the profile SRAM's clock lead 53.9 ps at SS (35 allowed).
- Flat timing gives the same misses; flat hold at TT passes in both modes.

Commit fde282a, after the release, changes the scan clock's path into the ``clk_adc`` tree,
moves the east-strip ``clk_half`` taps and repairs again on global routes (run T14). A
release that takes it will change the figures above.

Not in that list but open for the chip:

- Hand-off views. ``make handoff`` ran from the clean checkout of release 1.0 (run T15)
  and wrote the set listed in its ``MANIFEST.txt``: for each level GDS, LEF, Liberty at SS,
  TT and FF, both netlists, SPEF at each corner and the SDC of each mode. The view script cuts each layer's obstruction to the L, so
  the notch stays free. The Liberty files keep the flow's library names (``pfb_top_WC`` for
  SS).
- The SDC files source the sign-off install's ``sdc.tcl``, which sets the port budgets
  against the layout's mean clock arrival, so they cannot be read without it. A resolved
  SDC for each mode is not yet part of the hand-off.

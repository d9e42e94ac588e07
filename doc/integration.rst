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

These notes go with release 1.1, commit 71fdf11, and its run T19 (lane run L11): the sign-off
command gives SIGNOFF PASS with ``--release`` at both levels, and ``make handoff`` wrote the
views that "Hand-off" describes. A figure marked with a run comes from that run. Release 1.0
(commit a86d609, runs L8 and T15) went out with the top open.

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
     - 0.40% on ``VDD``, 0.37% on ``VSS`` (run L6; L11 0.40%)
   * - top
     - 2.0%, 14 mV
     - 0.53% on ``VDD`` and on ``VSS``, 3.7 mV in lane 7 (runs T15 and T19)
   * - chip grid to the M7 straps
     - the chip's own
     -

The workload draws 319.8 mW a block at TT (run T19, the sign-off command's figure), of which
each lane counts with the 27.2 mW of its own workload (run L11). The skew-line SRAMs count 2.0
mW each and the profile SRAM 0.8 mW beyond their views' own power, which counts them twice
(``make power-breakdown-top``). That workload is not full traffic: on its window of valid
input the block draws 337.5 mW and a lane 28.7 mW.


Clocks
======

Three clocks enter as pins. ``clk_half`` is made inside, from ``clk_core`` divided by two.

.. list-table:: Clocks (run T19; SS / TT / FF)
   :header-rows: 1
   :widths: 11 17 10 11 17 17 17

   * - clock
     - source
     - period
     - insertion limit
     - mean insertion at the top's flops
     - largest insertion
     - arrival at the lane pins
   * - ``clk_core``
     - chip PLL
     - 1.000 ns
     - 600 ps
     - 468 / 362 / 303 ps
     - 517 / 395 / 329 ps
     - 287 to 297 / 222 to 230 / 185 to 193 ps
   * - ``clk_half``
     - divided on the block
     - 2.000 ns
     - 710 ps
     - 478 / 369 / 308 ps
     - 542 / 404 / 330 ps
     - 299 to 310 / 228 to 238 / 188 to 198 ps
   * - ``clk_adc``
     - ADC deserializer, asynchronous
     - 1.1428 ns
     - 350 ps
     - 205 / 156 / 128 ps
     - 232 / 174 / 142 ps
     -
   * - ``scan_clk``
     - tester, shift only
     - 10 ns
     -
     -
     -
     -

Arrivals count from the pin, ``clk_half`` from the ``clk_core`` pin, and come from the
project's clock report on the extracted wires, which leaves out the SDC's driving cell at the
pin. Behind each lane pin, the lane's own tree adds its insertion (in its Liberty view). The
lanes' flops see ``clk_core`` at a mean of 467 / 362 / 303 ps and ``clk_half`` at 504 / 391 /
326 ps. Every insertion limit is met at every corner, and the domain skews are within 100 ps
(``clk_core`` 70 / 52 / 44 ps, ``clk_half`` 91 / 51 / 37 ps, ``clk_adc`` 61 / 47 / 40 ps).

The chip's clock tree must give the following at the pins:

- ``clk_core``. A driver of about ``BUFx4`` strength close to the pin, as the block's SDC
  assumes. The chip balances the pin as a sink whose insertion is the block's mean arrival
  above, because every ``clk_core`` port budget counts from that arrival. Any skew between
  the chip's interface flops and that arrival, at any corner, comes out of the chip's share.
  The block allows 30 ps of setup and 10 ps of hold uncertainty on ``clk_core``, and PLL
  jitter beyond that is not covered.
- The equalizers' 500 MHz clock. It must come from the same PLL, with its rising edges on the
  block's ``clk_half`` edges, which reach the top's flops at the mean arrival above, 5 to
  10 ps after ``clk_core``'s (T19). The block learns the equalizers' phase from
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
140 ps past its clock. In run T19 these outputs meet their hold with 221 / 138 / 92 ps to
spare at SS / TT / FF (``eq2_valid`` the closest), so the equalizers' clock may lag the
block's mean ``clk_half`` arrival by up to that much. Of all outputs, ``scan_out[15]`` has the
least hold margin in functional mode, 41 ps at FF.

The equalizers drive ``half_sync`` so that it is sampled 1 at the ``clk_core`` edge before each
of their ``clk_half`` rising edges. After a core reset the block's divider waits, with ``clk_half`` stopped, for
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
  the next ``clk_half`` edge, 4 to 6 edges after the pin falls, power-up included. A
  configuration packet in flight is lost and gets no response.
- It returns every register to 0, empties the pipelines and the FIFO, and restarts the skew
  lines and the rate accumulators. ``clk_half`` runs while the pin is held and stops in the
  hold after the release. The profile SRAM keeps its content.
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
are bypassed. No register of a chain stands behind a clock gate: the skew-line SRAMs' gates,
whose test enable is held low, clock only the SRAMs. Capture is not timed as a mode of its
own, and no test patterns beyond the shift test have been generated.

Chain k enters at ``scan_in[k]``, runs through chain k mod 2 of lane floor(k/2) (2,368 flops,
run L6), returns through a lockup latch and runs through a segment of top flops to
``scan_out[k]``.

.. list-table:: Scan chains (runs T15 and T19)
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
latches (``DLLx1``, runs T15 and T19): one where each chain leaves its lane, and one where a chain
changes clock or clock tree branch between flops of the same edge. The bands of chains 0 to 3
hold the ingest's ``clk_adc`` flops. One load of the longest chain takes 2,862 shifts, 28.6 us
at 100 MHz. The shift simulation on the routed netlist of T19 passes through all 16 chains
(``make scan-shift-top``).

Hold margin
===========

Every hold path meets the 10 ps hold uncertainty with room to spare except at FF, where the
worst path keeps 0.9 ps beyond it in both modes (run T19). That path is the scan connection
from ``u_commutator/br_data[117]`` to the scan input of ``dft_in_data[125]``, two top flops
on neighbouring leaves of the tap ``clock_core_region_3``. Its wire has no delay cell, and
the capturing flop's leaf arrives about 23 ps after the launching one's once the common
path's pessimism is removed. The scan input stays connected in functional mode, so the path
is timed there too. The worst functional data path keeps 2.2 ps (``bus_wdata[6]``).

The spine's hold paths run between the top's flops and the lanes' port flops, so their
margin moves with the offset between the two trees. A lane's view carries its own tree's
insertion behind its clock pin, and the top's tree delivers the pins within 4.8 ps
(``clk_core``) and 7.2 ps (``clk_half``) of each other at FF (run T25). If the top's flops
clock later against a lane pin, hold into the lane gains and hold out of it loses by the same
amount, and the reverse when they clock earlier. The top's flops stand -14.8 to +36.9 ps
(``clk_core``) and -43.3 to +42.0 ps (``clk_half``) off the lanes' mean arrival at SS (run
T25). On run T19 the paths into the lanes kept at least 13.3 ps beyond the uncertainty at FF
(``u_lane2/scan_in[1]``), 14.2 ps on data (``u_lane7/sk_data[31]``); these were not extracted
again on later runs, and the margin of the paths out of the lanes was not extracted
separately. A change to
either tree must therefore be followed by hold repair at FF on the routed database, which the
flow's ECO stage does.


Open items
==========

These stand in ``signoff/pending`` with their figures (run T25).

- The project's own clock targets for the top (``top_clock_tree``). At SS the top's flops
  stand -14.8 to +36.9 ps (``clk_core``) and -43.3 to +42.0 ps (``clk_half``) off the lanes'
  mean arrival against 20. The latest of each is a scan lockup latch on the far leaf of a
  small tap. The eight lane pins stand within 4.2 ps (``clk_core``) and 3.2 ps (``clk_half``)
  at SS and within 10 ps at every corner, and the domain skews that the specification
  requires are met at every corner.

Not in that list but open for the chip:

- The block has no spare cells, so a metal-only change has nothing to connect.
- The flow's ECO stage mends a hold miss on the routed database with new buffers and routes
  their nets again. Its route step has run on a copy of the lane only, never on the top,
  where each pass of the router over the block takes about as long as a routing pass.
- Hold at FF keeps 0.9 ps beyond the 10 ps uncertainty, on the path above.

Hand-off
========

``make handoff`` writes the views of both levels into ``build/handoff``, one folder a level,
with ``MANIFEST.txt`` giving each file's size, SHA-256 and the commit that built it.

.. list-table:: Hand-off files, for LEVEL ``pfb_top`` and ``pfb_lane``
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``LEVEL.gds``
     - the routed layout, SRAMs as black boxes
   * - ``LEVEL.lef``
     - the abstract, with each layer's obstruction cut to the outline
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - the timing view at each corner. The library names are the flow's (``pfb_top_WC`` at
       SS), and the manifest gives each file's process, voltage and temperature. Each
       input's setup and hold arcs are tables over the slew at the pin, from 5 to 320 ps,
       and carry the level's 5% derate on its own cells and wires; the delay arcs to the
       outputs carry none, as the parent's derate applies to them.
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - the netlist without tap, fill and decap cells, and the one with them and every supply
       connection, for LVS
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - the parasitics. The kit has one set of extraction rules, so the three are the same
       apart from their date line.
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of mode ``func`` or ``shift`` at one corner, resolved

The SDC files in the project (``constraints/``) count each port budget from the mean clock
arrival at the block's registers, which the sign-off tool computes on the layout. The
resolved files carry the same clocks, the generated ``clk_half``, uncertainties, derates, case
analysis, drivers, loads and exceptions, and give every such budget as a number. Each number
is the budget plus, for an input, or minus, for an output, the clock latency of the
register nearest the clock's mean arrival, late for a maximum delay and early for a minimum
one. The latency counts from the clock's source, which is its port, or for ``clk_half`` the
divider's output, because the timer adds the latency up to there itself. For the same
reason the lane's ``clk_half`` window of plus and minus 65 ps stays in the lane's files as a
source latency. A comment above each delay shows the sum, and the file's head names the
register, the registers' mean arrival and the database the figures came from. Because the
numbers depend on the corner, each corner has a file of its own, and they hold for this
layout only. An ECO that moves the clock trees needs new files from the project.

A level is timed from the hand-off as follows, here the top at SS in ``func``::

    read_liberty  <the kit's SS cell and SRAM views>
    read_liberty  pfb_lane/pfb_lane_SS.lib
    read_verilog  pfb_top/pfb_top.v
    link_design   pfb_top
    read_spef     pfb_top/pfb_top_SS.spef
    read_sdc      pfb_top/pfb_top_func_SS.sdc

The resolved SDC ends by propagating every clock. ``make handoff-check`` runs exactly these
sessions for both levels, both modes and the three corners, with no other timing input, and
compares each with the project's own timing of the routed database with ``constraints/``: the
worst setup and hold slack, the number of timed endpoints and every endpoint's setup and hold
slack, within 0.1 ps. On run T19 all twelve cases passed, with no endpoint more than
0.001 ps apart.

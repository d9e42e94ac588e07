=======================
Ponza-PFB specification
=======================

Ponza-PFB is an eight-channel, two-times-oversampled polyphase channelizer for the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream, eight samples to a
128-bit word at 875 MHz, splits it into eight subcarriers of 1.75 GS/s each, aligns the
subcarriers in time by up to 256 samples, retimes each one in a cubic Farrow interpolator
and hands it to its equalizer at 500 MHz. The chip places four of these blocks.

We build it in ASAP7 at 1.0 GHz as a top level, ``pfb_top``, that holds eight copies of one
hardened lane partition, ``pfb_lane`` (instances ``u_lane0`` to ``u_lane7``), eight skew-line
SRAMs (``fakeregfile_128x64``) and one profile SRAM (``fakeram7_256x32``). Lane k filters
polyphase branch k and interpolates subcarrier k.

The core logic runs on ``clk_core`` at the full rate and moves only in cycles that carry a
valid ADC word, about seven in eight. This is the scheme of the High Rate Digital Demodulator
ASIC (section "HRDD Architecture"), whose logic runs at the highest clock that the process
allows and takes its data qualified by a slower data clock, so that the pipeline delay seen
by the loops downstream stays short. Each cycle handles a whole ADC word, in the parallel
form described for the high-speed OQPSK demodulator thesis (abstract, item 3).

Ports, formats, packets and registers are in the interface specification
(``doc/interface.rst``). The findings that changed this plan are in ``doc/design_review.rst``.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 14 58

   * - unit
     - level
     - clock
     - contents
   * - clock unit
     - top
     - all
     - scan clock muxes at every tree root, divider for ``clk_half``, reset synchronizers,
       reset sequencing, ``eq_phase``
   * - ingest
     - top
     - ``clk_adc``, ``clk_core``
     - falling-edge capture, asynchronous FIFO of 8 words x 129 bits in flip-flops with
       Gray pointers
   * - commutator
     - top
     - ``clk_core``
     - branch dealing, one word of history, swap marker
   * - branch filter
     - lane
     - ``clk_core``
     - two TAPS-tap filters, shadow and active coefficient banks
   * - DFT
     - top
     - ``clk_core``
     - two eight-point transforms per valid cycle
   * - skew lines
     - top
     - ``clk_core``
     - eight delay lines, each a ``fakeregfile_128x64`` behind ``pfb_skew_ram``
   * - Farrow interpolator
     - lane
     - ``clk_core``
     - rate accumulator, window pick, offset add, Horner stages
   * - gearbox
     - lane
     - ``clk_core``, ``clk_half``
     - four samples to a 128-bit word, word register on ``clk_half``
   * - lane registers
     - lane
     - ``clk_core``
     - coefficient banks, ``FRAC_DELAY``, ``RATE``, register bus
   * - configuration
     - top
     - ``clk_core``
     - packet engine, registers, profile store in ``fakeram7_256x32``, lane register bus
   * - correction registers
     - top
     - ``clk_half``
     - ``eqK_corr`` registers, ``eqK_valid`` port gates


Data path
=========

Only valid words move the data path. We number the valid words w = 0, 1, 2, ... in the
order in which they leave the ingest FIFO on ``clk_core``, with w = 0 for the first word
after a core reset. All arithmetic below is exact integer arithmetic until a rounding is
shown. ``sat16(v)`` clamps v to [-32768, 32767], and ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. The reference model, ``model/pfb_model.py``, follows
these formulas bit for bit and is the reference for both testbenches.

Widths are 8-bit I and Q at the input and 16-bit I and Q from the branch filter onwards.
Every rounding and shift of the block is given here, and no other step drops bits.

Ingest
------

The ADC bus is captured on the falling edge of ``clk_adc``. The data change 40 ps to 400 ps
after the rising edge at the pin, so the eye runs from 400 ps to 1183 ps, and the falling
edge at 571 ps plus the tree delay lands near its centre. The captured word is moved to a
rising-edge register and written into the FIFO when ``adc_valid`` was high. The read side
runs on ``clk_core``, where about seven cycles in eight carry a word (875/1000). The FIFO
never fills in normal operation. A word that finds it full is dropped and sets the sticky
status bit ``FIFO_OVERFLOW``.

Commutator
----------

With M = 8 branches and a decimation of 4, each word gives two frames n = 2w and 2w + 1.
The input stream and the branch samples are::

    x[m]   = sample (m mod 8) of valid word floor(m / 8)
    v_p[n] = x[4n + 3 - p]          p = 0 .. 7

Branches 0 to 3 take the newer half of the samples that a frame spans and branches 4 to 7
the half before it. Frame 2w needs word w - 1, so the commutator keeps one word of history
and sends no pair for word 0. The first pair (``br_in_valid`` high) belongs to word 1. Each
lane gets one pair per valid word, the even frame 2w and the odd frame 2w + 1. The swap
marker ``br_in_swap`` rides on a pair and is the same for all eight lanes in that cycle.

Branch filter
-------------

The coefficients h[k], k = 0 .. TAPS-1, are 16-bit signed and real, the same for I and Q and
for both frames. For each component and frame n::

    acc[n] = sum over k = 0 .. TAPS-1 of h[k] * v[n - 2k]
    y[n]   = sat16((acc[n] + 128) >>> 8)

Taps are two frames apart, so the even and the odd frames form two independent filters.
This takes 4 x TAPS real multipliers of 8 x 16 bits per lane. After a lane reset the first
TAPS-1 pairs give no output (``br_out_valid`` low) and the TAPS-th pair gives the first.
Filter output pair i therefore belongs to word i + TAPS.

The filter uses the active bank. A pair that carries the swap marker copies the shadow bank
into the active bank and is itself filtered with the new coefficients, as is every later
pair. Both banks are 0 after reset. TAPS is a parameter of ``pfb_lane``, 3 to 6 allowed, and is not
overridden at the top. Throughput does not depend on it. The requirements named 4, and TAPS
is 3 for the reasons given under "Planned size".

DFT
---

For each frame the eight branch outputs y_p (lane p) enter one eight-point transform. With
the integer twiddle table, which is 256 W^q for W = exp(-j 2 pi / 8) with cos(pi/4) taken as
181/256::

    T[0 .. 7] = 256, 181-181j, -256j, -181-181j, -256, -181+181j, 256j, 181+181j

    X_k[n]   = sum over p = 0 .. 7 of y_p[n] * T[(p * k) mod 8]
    Z_k[n]   = (-1)^(k * n) * X_k[n]
    out_k[n] = sat16((Z_k[n] + 1024) >>> 11)        for I and Q separately

The complex product (a + jb)(c + jd) is (ac - bd) + j(ad + bc). The sign rotation that the
oversampled structure needs touches only odd frames of odd subcarriers. The RTL keeps full
precision up to the single rounding, builds x * 181 by shift and add
((x << 7) + (x << 5) + (x << 4) + (x << 2) + x) and computes the even and the odd transform
of a pair in the same valid cycle. The output pair of subcarrier k goes to skew line k.

Skew lines
----------

Skew line k delays the stream s[i] of subcarrier k by d = ``SKEW_DELAY_k`` samples, 0 to 256.
The line restarts after reset and whenever ``SKEW_DELAY_k`` is written, and sample index i = 0
is the first sample of word 0 of the new line. After a write, word 0 is the word that reaches
the line in the same ``clk_core`` cycle as the write, or the next word if that cycle has none.
Every word therefore leaves through the old line or the new one, and a write of 0 over 0
leaves the stream unbroken. Input word j carries samples 2j and 2j + 1. An output word is produced for input word j only when 2j >= d, that is from
j = ceil(d/2) onwards, and then for every input word::

    output word j = ( s[2j - d], s[2j + 1 - d] )       for j >= ceil(d / 2)

Earlier input words give no output (``sk_valid`` low). Note that for an odd d the first
output word is j = (d + 1) / 2, whose first sample is s[1], so s[0] is never delivered.

The SRAM holds 128 words of one pair each and takes every valid word at the next address
mod 128. A restart leaves the write address where it stands and sets the read address behind
it. It is never read and written at one address in one cycle, so its read distance
stays within 1 to 127 words. Word delays q = floor(d/2) of 0 and 128 are served by registers,
and an odd d uses one 32-bit realignment register. This makes every setting from 0 to 256
reachable. The read data reach the lane's ``sk_data`` input through at most two mux levels
with registered selects and no register on the way.

The SRAM takes its clock through a clock gate in its wrapper (``u_skew_ram.u_clock_gate``),
whose enable is high in every cycle with a valid word and while the line is in reset. Both
ports act only on a valid word, so the gate passes every edge that a port uses. The
SRAM's view books its internal power on each edge of its two clock pins, used or not: 5.4 mW
of clock power a line at 1 GHz, which the gate cuts in the cycles without a valid word. It
opens in reset so that the SRAM model's collision check, which starts on an edge with both
ports idle, still starts. The gate's test enable is held low, since the SRAM is in no scan
chain.

Farrow interpolator and rate accumulator
----------------------------------------

The lane's input stream s[i] starts with i = 0 at the first sample of the first valid
``sk`` word after the lane's reset, two samples per word. The lane holds the rate r
(``RATE``, 16-bit unsigned), the fractional delay f (``FRAC_DELAY``, 16-bit unsigned, in units
of 2^-16 sample) and the correction c (``eq_corr``, 16-bit signed, same unit). Output sample
k has a base b_k and a phase phi_k::

    b_0 = 2,  phi_0 = 0
    t         = phi_k + r
    carry     = 1 if t >= 65536, else 0
    phi_(k+1) = t mod 65536
    b_(k+1)   = b_k + 1 + carry

t uses the r in effect in the cycle of the step that emits sample k.

Word j of the stream is the current word of accumulator step j. The outputs of step j are
exactly those k with b_k equal to 2j or 2j + 1, so a step gives two outputs, or one on a carry,
and step 0 gives none. A step runs when word j + 2 has arrived. The accumulator updates and
picks both windows and both phases of a step in one ``clk_core`` cycle. This loop is the
hardest timing of the design, and the lane is built and placed around it first.

The offset is added outside the loop, ahead of the Horner stages, with the f and c in effect
for that output::

    u   = phi_k + f + c                 signed, within [-32768, 163837]
    e   = b_k + (u >>> 16)              integer offset of -1 to 2 from b_k
    mu  = u & 0xFFFF                    16-bit unsigned
    w_m = s[e - 1 + m]                  m = 0 .. 3

The window therefore reaches from s[b_k - 2] to s[b_k + 4], which lies in words j - 1 to
j + 2, and the window buffer holds these four words. The four subfilters and the Horner
stages, per component, are::

    d3 = -w0 + 3*w1 - 3*w2 + w3
    d2 = 3*w0 - 6*w1 + 3*w2
    d1 = -2*w0 - 3*w1 + 6*w2 - w3
    d0 = 6*w1

    h3 = d3
    h2 = d2 + ((h3 * mu) >>> 16)
    h1 = d1 + ((h2 * mu) >>> 16)
    h0 = d0 + ((h1 * mu) >>> 16)
    y  = sat16((h0 * 10923 + 32768) >>> 16)

Here 10923 / 65536 stands for 1/6 and mu is unsigned. At mu = 0 and abs(w1) < 2^14 the output
equals w1. Each output sample carries its own valid through the Horner stages and the gearbox.

Gearbox and output
------------------

The gearbox packs the Farrow outputs in order, four to a 128-bit word, oldest at [31:0]. The
lane's word register on ``clk_half`` drives ``eq_data`` and ``eq_valid`` through the channel
buffers to the ports ``eqK_data`` and ``eqK_valid``, with only the port gate on ``eqK_valid``
at the top. A word goes out on a ``clk_half`` edge only when four samples are ready.
Otherwise ``eq_valid`` is low for that ``clk_half`` cycle and ``eq_data`` keeps its previous
value. The capacity is four samples per ``clk_half`` cycle against at most 3.5 needed, so
``eq_valid`` has gaps, and a residue of 0 to 3 samples stays in the gearbox.

The lane receives ``eq_phase`` from the clock unit. It is high in exactly those ``clk_core``
cycles that end with a ``clk_half`` rising edge.

Correction
----------

Each ``eqK_corr`` port is registered at the top on ``clk_half`` in a strip between lane K and
the east edge and reaches lane K as ``eq_corr``. The lane registers it at the next
``clk_core`` edge. The value in the lane's correction register when an output sample passes
the offset add is the c used for that sample.


Throughput
==========

Each lane delivers two samples per valid ``clk_core`` cycle, so at the ADC's 875 MHz word
rate each subcarrier carries 1.75 GS/s. A carry of the rate accumulator slips one input
sample, so the count is exact only at rate 0.

Each output sample belongs to the valid word whose arrival lets its step run. For step j of
a lane with skew delay d that is word::

    w = j + TAPS + ceil(d / 2) + 2

The figure ``samples_per_valid_cycle`` is measured in the top testbench's sustained workload
(run ``workload``) at rate 0. For each lane the bench counts the output samples that belong
to a window of valid words after that lane's first output and divides by the number of
valid words in the window. It prints the fewest over the lanes as
``FIGURE samples_per_valid_cycle X``. A design that loses nothing prints exactly 2.0, which is
the bound at both levels, whatever the skew settings, because the window excludes the
samples still inside the skew lines when the stream stops. The lane testbench prints the same
figure for its one lane.


Fixed timings
=============

Two timings are fixed. The rate accumulator loop closes in one ``clk_core`` cycle for both
samples of a step, as described above. A correction moves its first output sample within 20
core cycles, ports included, because the downstream timing loop is tuned for that delay.

We count the correction latency from the equalizer's ``clk_half`` edge that launches a new
``eqK_corr`` to the equalizer's ``clk_half`` edge that captures the first ``eqK_data`` word
holding a sample computed with it. Both ends are ``clk_half`` edges, so the count is even.

.. list-table:: Correction latency in core cycles
   :header-rows: 1
   :widths: 56 14 30

   * - step
     - cycles
     - ends on
   * - input hop, equalizer to the top's correction register
     - 2
     - ``clk_half`` edge
   * - lane correction register
     - 1
     - ``clk_core`` edge
   * - offset add and window pick
     - 1
     - ``clk_core`` edge
   * - Horner, three stages of two cycles, then the scaling by 1/6 with the rounding
     - 8
     - ``clk_core`` edge
   * - gearbox fill and lane word register
     - 2 or 4 (two samples a step), up to 6 (one sample a step)
     - ``clk_half`` edge
   * - output hop, lane word register to the equalizer
     - 2
     - ``clk_half`` edge
   * - total
     - 16 to 20
     - limit 20

The plan gave the offset add two cycles and Horner six; the RTL takes one and eight, so the
sum up to the gearbox is unchanged. The gearbox row is even because it starts one cycle after
a ``clk_half`` edge and ends on one. Its worst case comes when the first moved sample opens a
word and an invalid cycle follows it. While the rate accumulator emits two samples a step the
worst case of the block is 18 cycles. At rates of 0x8000 and above most steps carry and emit
one sample, so a word takes up to four steps to fill and the worst case is 20 cycles, exactly
the limit and with no margin (rate 0xFFFF in the benches). Within the lane, from the capture
of ``eq_corr`` in the lane's correction register to the ``clk_half`` edge on which the word
register takes the word, the budget is 11 to 15 cycles.

The top testbench measures the latency at the ports in run ``latency``. It changes the
corrections during traffic with the worst alignment forced, checks that every output sample
equals the model's value with either the old or the new correction and switches once, asserts
the 20-cycle limit on every correction and prints ``FIGURE corr_latency_cycles N`` with the
worst case seen. The lane testbench does the same for the lane's share in its run ``latency``
and prints ``FIGURE lane_corr_latency_cycles N``.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 24 12 16 34

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - paths
   * - ``clk_core``
     - port, chip PLL
     - 1.000 ns
     - 30 ps / 10 ps
     - timed with ``clk_half`` both ways
   * - ``clk_half``
     - divide-by-2 of ``clk_core`` in the clock unit
     - 2.000 ns
     - 40 ps / 10 ps
     - timed with ``clk_core`` both ways
   * - ``clk_adc``
     - port, ADC
     - 1.1428 ns
     - 30 ps / 10 ps
     - asynchronous, crossings only through the ingest FIFO
   * - ``scan_clk``
     - port
     - 10 ns
     - 200 ps / 10 ps
     - shift mode only, muxed onto every tree at its root

Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation, early and late, on cells and
nets. Hold is timed at SS, TT and FF. Both SRAMs have only a typical Liberty view, so they
are timed with a 10% derate and every figure that rests on them is an estimate. The modes are
``func`` and ``shift``.

Divider and ``half_sync``
-------------------------

The divider register, clocked by the muxed core clock, drives the enable of a clock gate
(``u_clock_unit.u_half_gate``) on ``clk_core``, and the gate's output passes the half-clock mux
(``u_clock_unit.u_half_mux``). The generated clock is defined on that mux's output pin, with the
edges 1, 2 and 5 of ``clk_core``: ``clk_half`` is high for the first half of every other
``clk_core`` cycle, and each of its rising edges is a ``clk_core`` rising edge passed through the
gate. We take the clock from a gate rather than from the divider register itself because a
register-driven clock changes after the ``clk_core`` registers in a zero-delay simulation, so
that ``clk_half`` registers would take the new value of every ``clk_core`` register that feeds
them, which the silicon never does. With the gate, simulation and silicon agree on every path
between the two clocks.

``half_sync`` is an input on ``clk_core``. A 1 sampled at edge t means that edge t + 1 is a
``clk_half`` rising edge of the equalizers, and a 0 is always ignored. After a core reset the
divider stays stopped with ``clk_half`` low until the first ``half_sync`` of 1, and then starts
in that phase. Once running, the divider never moves. A ``half_sync`` of 1 that disagrees with
the running phase sets the sticky status bit ``HALF_PHASE_ERROR``, and only a core reset
realigns the divider. We chose this over a realignment in traffic because a moved divider
gives one ``clk_half`` cycle of 1 ns or 3 ns, which no path is timed for.

Each lane gets ``clk_core`` and ``clk_half`` as ports.

Resets
======

``rst_core_n`` resets the ``clk_core`` and ``clk_half`` domains and ``rst_adc_n`` the ``clk_adc``
domain. Each pin goes through a two-flop synchronizer on its own clock, for assertion and for
release, so no asynchronous reset reaches any logic. Datapath flip-flops have no reset, and
control flip-flops have synchronous resets so that scan flops can replace them. No port offers
or accepts a transfer while the logic behind it is in reset. The ports close from flip-flops
on their own clock before that logic enters reset and open after it has left.

A core reset alone does the following:

- It returns every configuration and lane register to 0, empties the pipelines and restarts the
  skew lines and the accumulators. ``clk_half`` runs while the pin is held and stops in the hold
  after the release. The profile SRAM keeps its content.
- It empties the ingest FIFO. The read side clears its pointer at once. The write side sees
  the core reset through a synchronizer, drops ADC words and clears its pointer as described
  below, so both sides restart empty.
- After it, the valid words are numbered again from w = 0 with the first word that the FIFO
  delivers, and ``clk_half`` restarts on ``half_sync``.

An ADC reset alone does the following:

- It holds the FIFO's write side, which drops every word offered from then until the hold
  ends. Every word written before the hold rose is still delivered on ``clk_core``.
- It touches no configuration, and the core domain keeps running. The data path sees a gap
  in the valid words and continues its stream with the next word delivered, so w is not
  restarted and the commutator's history is the last word before the reset.
- The first word taken after it is the word offered after the 19th ``clk_adc`` rising edge
  after ``rst_adc_n`` rises, counted as the interface specification states.

Ingest FIFO under reset
-----------------------

The FIFO has 8 entries of 129 bits in flip-flops with Gray pointers. Its handshake makes an
ADC reset alone deterministic:

- Write side (``clk_adc``). The hold ``wr_hold`` is the internal ADC reset or the internal core
  reset synchronized to ``clk_adc``. While it is high no word is written. The write pointer is
  cleared only when the hold has lasted 4 ``clk_adc`` cycles and ``rd_idle``, synchronized to
  ``clk_adc``, is 1, so the read side is already holding when the Gray pointer jumps. The hold
  is released only when both resets are low and the synchronized ``rd_idle`` is 1, and no
  earlier than two ``clk_adc`` edges after the clear (``cleared_age``), so that the read side
  sees the new write pointer settled before it leaves its own hold.
- Read side (``clk_core``). Its hold ``rd_hold`` is the internal core reset, or ``wr_hold``
  synchronized to ``clk_core`` and seen high in 4 consecutive cycles. Under a core reset the read
  pointer clears at once and ``rd_idle`` is 1. Under a hold from the write side alone the read
  side first delivers every word already written, then clears its pointer and sets ``rd_idle``.
  ``rd_idle`` clears when ``rd_hold`` ends.

The read side must report idle within 16 ``clk_core`` cycles of ``wr_hold`` rising. With the two
synchronizer edges back to ``clk_adc`` and the two edges that the hold waits after the clear,
that is about 20.6 ns. The ADC reset itself holds the write side from A4 after the pin falls to
A20 after it rises, at least 18 ``clk_adc`` cycles (20.6 ns) for any pulse of two ``clk_adc``
cycles or more, so the bound leaves no margin. In normal operation the FIFO holds only a few
words, and the synchronized ``rd_idle`` reaches the write side about ten ``clk_adc`` cycles after
the hold rises, so the ADC reset alone decides the release.

The last stage of the core reset stands in ten copies of one register, all fed by the same
stage and so of the same depth: one beside each lane (its ``rst_n``, its skew line and its
register-bus stages), one in the north arm (configuration, ingest read side, commutator and
the shared bus stages) and one at the DFT. A single register could not reach the whole column
in one cycle (run T4 missed setup by 124.8 ps on the southern bus stages). Each copy is its
own ``pfb_reset_stage`` instance, so that synthesis does not merge them.

Reset sequences
---------------

The counts below are ``clk_core`` rising edges C1, C2, ... after the pin changes between two
edges. The order of the steps is binding, and the counts are ranges that the RTL must fall
within.

.. list-table:: Core reset entry
   :header-rows: 1
   :widths: 70 30

   * - step
     - edge
   * - synchronizer output asserts
     - C2 to C3
   * - ``cfg_in_ready`` low, ``cfg_out_valid`` low (without a transfer if one was offered)
     - C3 to C5
   * - divider started, if it was stopped, and kept running while the pin is held
     - C3 to C4
   * - ``eqK_valid`` port gates closed, at the next ``clk_half`` rising edge
     - C4 to C6
   * - internal resets asserted (top core logic, ``clk_half`` domain, FIFO read side, lanes'
       ``rst_n`` and ``rst_half_n`` through their pipeline)
     - C5 to C10

.. list-table:: Core reset exit
   :header-rows: 1
   :widths: 70 30

   * - step
     - edge
   * - synchronizer output releases
     - C2 to C3
   * - divider restarted from a known phase
     - C5 to C6
   * - divider stopped
     - C17 to C18
   * - internal reset held for at least 16 further cycles
     - ends C18 to C20
   * - divider starts at the first ``half_sync`` of 1 sampled after the hold, first
       ``clk_half`` rising edge one cycle later
     - C19 to C22
   * - after at least two ``clk_half`` rising edges, the ``clk_half`` domain, the top core
       logic, the lanes' ``rst_n`` (through a pipeline of equal depth for all eight) and the
       FIFO read side are released from one pipeline stage
     - C22 to C30
   * - ports open, ``cfg_in_ready`` may rise and the ``eqK_valid`` gates open at the next
       ``clk_half`` edge
     - C23 to C32

The divider runs while the pin is held, so that the ``clk_half`` domain and the port gates take
their synchronous reset on real ``clk_half`` edges, power-up included. It restarts from a known
phase early in the hold after the release, since its phase from power-up is unknown in a
four-state simulation, and stops before the hold ends so that it can start in the equalizers'
phase. No port is open while it runs on its own phase. The exit counts assume that
``half_sync`` pulses every other cycle, as the equalizers drive it.
The lanes' ``rst_n`` and the FIFO read side leave reset from the same stage, so no lane is in
reset when the first pair arrives.

.. list-table:: ADC reset
   :header-rows: 1
   :widths: 70 30

   * - step
     - ``clk_adc`` edge after the pin changes
   * - synchronizer output asserts
     - A2 after the fall
   * - internal ADC reset asserts, ``wr_hold`` rises one edge later
     - A3, A4 after the fall
   * - last word taken, the one offered after this edge
     - A2 after the fall
   * - synchronizer output releases
     - A2 after the rise
   * - 16 hold cycles counted
     - A3 to A18 after the rise
   * - internal ADC reset ends, ``wr_hold`` ends one edge later
     - A19, A20 after the rise
   * - first word taken, the one offered after this edge and written two edges later
     - A19 after the rise

The ADC port has no ready, so words offered during the hold are lost rather than refused.


Test mode and scan
==================

``scan_mode`` is static in test and ``scan_en`` selects shift. There are two modes, ``func``
(``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1). Capture is not
timed as a mode of its own.

In shift mode ``scan_clk`` at 100 MHz drives every tree through the ``pfb_clock_mux`` wrappers
at the roots of ``clk_core``, ``clk_half`` and ``clk_adc``. The divider is bypassed, the reset
synchronizers are bypassed so that the internal resets are inactive. No register of a chain
is behind a clock gate: the divider's gate is bypassed by the half-clock mux, and the
skew-line SRAMs' gates, whose test enable is held low, clock only the SRAMs.

Each lane has two chains (``scan_in[1:0]``, ``scan_out[1:0]``). The top has sixteen. Top chain
k enters at ``scan_in[k]``, runs through chain k mod 2 of lane floor(k/2), returns to the top
through a lockup latch on that lane's ``clk_core`` net, runs through the k-th segment of the
top's flip-flops and leaves at ``scan_out[k]``. The top's flip-flops are grouped by clock and
ordered in serpentine bands from north to south, and the joined list is cut into sixteen
segments of equal length (about 494 flip-flops), so the first segments lie in the north arm
and not beside their lanes. Neighbours in a chain are on one clock and near each other, so
that they share a leaf of the tree. A chain that changes clock or tree branch passes a lockup
latch on the clock of the flip-flop before it, which depends on the edges of the two
flip-flops:

.. list-table::
   :header-rows: 1

   * - launch edge
     - capture edge
     - lockup latch
   * - rising
     - rising
     - ``DLLx1``, open while the clock is low
   * - falling
     - falling
     - ``DHLx1``, open while the clock is high
   * - rising
     - falling
     - ``DHLx1`` where the clock changes, none where only the branch changes
   * - falling
     - rising
     - ``DLLx1`` where the clock changes, none where only the branch changes

Between opposite edges the capture comes half a period after the launch, so the latch only
keeps the path on a lockup latch for the functional constraints below. A latch that opens on
the capture edge holds nothing (run T9: ``scan_lockup_0_2`` ahead of a falling-edge flop, -8.8 ps
of shift hold at FF). No chain ends on the first stage of a synchronizer, and no lockup latch
stands behind one. In the lane RTL ``scan_in`` is unread and ``scan_out`` is
tied low, the top RTL wires each top chain through its lane only, and the flow stitches the
chains after global placement.

Each lockup latch drives exactly one SI pin, which the flow's stitch checks. In ``func``
``scan_en`` is 0, so these paths carry nothing, and where a chain changes clock they cross
between unrelated clocks. The functional SDC therefore bounds every path from a lockup latch
by one core period without clock latency and gives it no hold check. The segment's last flip-flop can stand anywhere on the spine or in the north arm,
and nothing samples ``scan_out`` in ``func``, so it has 100 ps of output delay in that mode.

Shift is timed at 10 ns with 200 ps of setup uncertainty and 10 ps of hold. ``scan_in`` and
``scan_out`` have 60% of the scan period, 6.0 ns, of input and output delay on ``scan_clk`` at
both levels. Flat hold is also checked at TT in both modes.


Planned size
============

The requirements estimated 26,000 cells a lane and 19,000 of the top's own, about 227,000
placed cells in all, with four taps per branch and three to six accepted. That estimate is
the starting figure. The first syntheses came out far above it, so the plan now rests on
their figures. No logic was added or removed to bring the size toward the estimate.

At TAPS 4 the lane synthesized to 43,639 cells and placed at 42,073 (run L1). The Farrow's
twelve Horner multipliers (19 to 21 by 16 bits) and its window terms hold about 72% of the
lane's area, so the taps move the size little. TAPS 3, the value nearest the estimate, gave
41,501 synthesized cells and 40,068 placed (run L2), and TAPS stays at 3. At the top the DFT
alone synthesizes to 19,625 cells (run T7), more than the estimate gave the whole top.

The plan is therefore about 41,500 synthesized cells a lane and about 41,000 of the top's
own, some 370,000 in all.

.. list-table:: Planned and measured size
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lane
     - top's own
     - block, eight lanes and the top
   * - requirements' estimate, cells
     - 26,000
     - 19,000
     - 227,000 placed
   * - plan, synthesized cells
     - 41,500
     - 41,000
     - 373,000
   * - synthesized cells
     - 41,501 (run L6)
     - 41,073 (run T7)
     - 373,081
   * - synthesized area with scan flops
     - 6,019 um2 (runs L3, L6)
     - 6,208 um2 (run T7)
     -
   * - routed cells
     - 44,748 (run L6)
     - 50,663 (run T7)
     - 408,647
   * - routed standard-cell area
     - 6,441.8 um2 (run L6)
     - 7,311.8 um2 (run T7)
     -
   * - locked ``cells`` setting
     - 52,000
     - 38,000
     -
   * - size check, cells counted of those allowed
     - 38,705 of 78,000 (run L6)
     - 38,624 of 57,000 (run T7)
     -

The sign-off command's size check counts the synthesized cells without buffers and tie cells
and allows 1.5 times the locked ``cells`` setting, so both levels pass at the plan with room.
The locked settings are twice the requirements' estimates, and ``signoff/pending`` keeps that
on its list. The top synthesized to 42,084 cells at run T4 and to 41,073 at run T7. The area
that the chip sees is set by the frozen outlines in "Floorplan", not by these counts. The hold
budgets are derived from the routed areas in this table.


Floorplan
=========

Lane outline
------------

The lane is a 3:2 landscape rectangle at 58% utilization, routed on M1 to M6 with its power
pins on M6. Its core follows from the standard-cell area A, including the scan flops::

    W = sqrt(1.5 * A / 0.58)
    H = W / 1.5

W is then rounded up to 0.432 um (a common multiple of the 0.054 um site and the M3 and M5
pitches) and H to the 0.27 um row. The outline was computed so from the synthesized area
with scan flops (run L6) and frozen at RTL freeze as a die of 126.576 x 85.590 um
(10,833.6 um2), which the floorplan script now sets as fixed figures. The requirements' estimate of 26,000 cells at about 0.12 um2
each gave a core of 89.8 x 59.9 um. The synthesized lane is larger (run L3, TAPS 3).

.. list-table:: Lane outline
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - requirements' estimate
     - run L3
   * - standard-cell area A with scan flops
     - 3,120 um2
     - 6,019 um2
   * - core area, A / 0.58
     - 5,379 um2
     - 10,377 um2
   * - core width W x height H
     - 89.8 x 59.9 um
     - 124.848 x 83.430 um
   * - placed cells
     - 26,000
     - 40,252

Lane pins sit on two edges. The west edge, toward the spine, carries ``clk_core``, ``clk_half``,
``rst_n``, ``rst_half_n``, ``scan_*``, ``br_in_*``, ``br_out_*``, ``sk_*``, ``reg_*`` and
``eq_phase``, grouped by interface in the order of the data flow. The east edge carries
``eq_data``, ``eq_valid`` and ``eq_corr``, toward the equalizers.

Top outline
-----------

The top is an L with the notch at the south-west, where the ADC deserializer sits beside the
analog front end. The layout follows the data flow from the inner corner, where the ADC words
enter, down the spine to the lanes and out of the east edge.

- The eight lanes stand in one column along the east edge, lane 0 at the north, so each
  lane's outputs leave eastwards in lane order. Lanes are separated by channels of at most
  12 um.
- A strip between the column and the east edge holds the correction registers and the port
  buffers of ``eqK_*``, each beside its lane.
- The spine runs north to south on the west side of the column, one channel of at most 12 um
  away. It holds the commutator, the DFT at mid-height and the clock unit on its west side at
  mid-height. Beside each lane, at the height of that lane's ``sk_*`` pins, stands the lane's
  skew-line SRAM (``fakeregfile_128x64``, 8.36 x 33.6 um) against the spine's west edge,
  mirrored so that its pins, on the LEF's west edge, face east toward the spine logic and the
  lane. The read data then cross only the mux levels and one channel.
- The north arm holds the configuration unit. The profile SRAM (``fakeram7_256x32``,
  8.36 x 42.0 um) stands under the north edge at the arm's west end, pins facing east toward
  the configuration unit. The ingest sits at the inner corner of the L.

The sizes followed from the lane outline, the channel c and the areas of the top's own units.
They were frozen at RTL freeze (a bounding box of 223.344 x 779.760 um, 174,155 um2), and the
flow sets them as fixed figures.
With an edge margin m of half a channel at the north and south ends::

    column height   Hc = 8 H + 7 c + 2 m
    spine width     Ws = 8.36 + 2 h + A_spine / (u * (8 H + 7 c))
    arm width       Wa = (A_arm / u + 1.3 * 8.36 * 42.0) / Ha
    die             width Wa + Ws + c + W + s,  height Hc
    notch           width Wa,  height Hc - Ha

Here h is the macro halo, u the top's placement utilization, Ha the arm height (at least the
profile SRAM's 42.0 um plus its halo) and s the strip width. The factor 1.3 allows for the
SRAM's halo.

.. list-table:: Top outline, estimate
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - channel c, strip s
     - 12 um, 12 um
   * - edge margin m, halo h
     - 6 um, 2 um
   * - spine logic A_spine (commutator, DFT, skew-line logic, clock unit), about 14,000 cells
     - 1,680 um2
   * - arm logic A_arm (configuration, ingest), about 5,000 cells
     - 600 um2
   * - utilization u
     - 50%
   * - column height Hc
     - 576 um
   * - spine width Ws
     - 18.3 um, rounded to 20 um
   * - arm height Ha
     - 50 um
   * - arm width Wa
     - 33 um
   * - die bounding box
     - 167 x 576 um
   * - notch
     - 33 x 526 um

All figures in this table are estimates from the requirements' cell counts. The synthesized
areas replace them. The top's utilization is kept near 50% because the spine also carries the
clock trunk, the hold buffers of the lane boundary and the 512-bit buses between the lanes
and the DFT.

Pins and layers
---------------

.. list-table:: Top pin sides
   :header-rows: 1
   :widths: 40 60

   * - ports
     - side
   * - ``cfg_*``
     - north edge, above the configuration unit
   * - ``eqK_data``, ``eqK_valid``, ``eqK_corr``
     - east edge, in lane order, each group beside its lane
   * - ``adc_data``, ``adc_valid``, ``clk_adc``
     - the notch's two inner faces, at the inner corner beside the ingest
   * - ``clk_core``, ``scan_clk``
     - the notch's east face at the spine's mid-height, beside the clock unit, so that the
       trunk is symmetric north and south
   * - ``rst_core_n``, ``rst_adc_n``, ``half_sync``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - the notch's east face, beside the clock unit

The lane uses M1 to M6 with power pins on M6. The top uses M1 to M7, and its M7 crosses the
lanes for power and for the north-south buses.


Clock trees
===========

Insertion and skew
------------------

The domain skew of 100 ps holds by construction if each level keeps its share. The lane
builds its own trees, and the top builds a trunk to the lane pins and its own leaves.

.. list-table:: Clock budgets by level
   :header-rows: 1
   :widths: 14 56 30

   * - level
     - item
     - budget
   * - lane
     - skew of the ``clk_core`` and ``clk_half`` trees
     - at most 50 ps (limit 80 ps)
   * - lane
     - insertion from the lane pin to the flops
     - within 15 ps of the target at each corner (below)
   * - top
     - trunk from the root to the lane pins
     - at most 330 ps
   * - top
     - spread of the eight lane pins
     - within 10 ps
   * - top
     - top flops against the lanes' mean arrival
     - within 20 ps
   * - top
     - SRAM clock tap against the top's register tree
     - a lead of at most 35 ps, and no SRAM pin after the register tree
   * - top
     - ``clk_half`` against ``clk_core`` at each lane pin
     - within 30 ps at every corner

A lane flop sits within 25 ps of its lane's mean (half the 50 ps tree skew), a lane's mean
within 15 ps of the target and a lane pin within 5 ps of the pins' mean. The lane flops
therefore span 45 ps either side of the lanes' mean arrival. The top flops lie within 20 ps of
it, inside that span.

Insertion at the flops stays under the limits. ``clk_core`` reaches the lane flops in at most
330 + 215 = 545 ps against 600 ps. ``clk_half`` reaches them in at most 330 + 30 + 215 = 575 ps
against 710 ps. ``clk_adc`` feeds only the ingest at the inner corner and stays under 350 ps.

Tree construction
-----------------

The lane's trees come from the stock tree builder, one for each clock pin. It gives
``clk_half`` fewer buffer levels than ``clk_core``, so after the tree the ``clk_half`` root is
padded with ``BUFx12f`` buffers until both clocks reach their flops together at WC. The lane's
views carry, beside the Liberty file of each corner, the mean insertion behind each clock pin
at that corner, and the top balances its trunk to those figures. The lane's insertion target
at each corner is the figure of the routed lane that the top was balanced to (run L6):

.. list-table:: Lane insertion targets
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 175.3 ps
     - 140.4 ps
     - 120.4 ps
   * - ``clk_half``
     - 196.7 ps
     - 155.8 ps
     - 132.5 ps

The plan of about 200 ps could not stand as one figure, since the tree is 25 to 40% faster
at TT and FF than at SS. ``clk_half`` reaches its flops about 20 ps after ``clk_core``, because
the flow's balance counted the SDC's driving cell at the ``clk_core`` port. The top balances
each clock to its own figure, and the lane's paths between the two clocks are timed with the
65 ps window. Every copy of
the lane is the same layout, so the lanes' means differ only by the trunk.

At the top each root of the clock unit feeds its own trees, built separately by the tree
builder:

.. list-table:: Top clock trees
   :header-rows: 1
   :widths: 24 26 50

   * - root
     - tree
     - sinks
   * - ``clk_core`` mux
     - ``clock_core_top``
     - top flip-flops and lockup latches
   * -
     - ``clock_core_lane``
     - the eight lanes' ``clk_core`` pins
   * -
     - ``clock_core_sram``
     - the clock gates of the eight skew-line SRAMs and the profile SRAM's clock pin
   * -
     - (none)
     - the divider's clock gate, which stays on the root
   * - ``clk_half`` mux
     - ``clock_half_top``
     - top ``clk_half`` flip-flops
   * -
     - ``clock_half_lane``
     - the eight lanes' ``clk_half`` pins
   * - ``clk_adc`` mux
     - ``clock_adc``
     - the ingest's write side and the ADC reset

The divider's gate sits on the ``clk_core`` root ahead of every tree, so ``clk_half`` reaches
the lane pins through the same kind of tree as ``clk_core`` plus the gate and its mux. After the
tree the roots are padded at WC in this order: the earlier of the two lane trees to the later
one, the top's ``clk_core`` flip-flops to the lanes' mean arrival at their flip-flops (pin
arrival plus the lane's insertion), the top's ``clk_half`` flip-flops likewise, and the SRAM tap
to 25 ps ahead of the top's ``clk_core`` flip-flops, inside the 35 ps lead allowed below.
With both corners loaded the generated ``clk_half`` takes the slow corner's latency up to the
divider at the fast corner too, so hold repair there chased thousands of endpoints that do
not fail at FF. The tree stage therefore repairs setup only, and hold is repaired afterwards
in a session that loads FF alone. Timing-driven
placement cloned the ``clk_adc`` mux onto part of its net, so the split first returns the
loads of any clone of a root mux to the original and removes the clone. The other corners follow from the same
trees, and the own clock report checks every budget at SS, TT and FF.

The lanes' trees are built from ``BUFx4f`` and ``BUFx6f`` in clusters of up to 24 sinks; the
top's tap trees from ``BUFx6f`` and ``BUFx12f``, since the top's flip-flops stand far sparser
and ``BUFx4f`` leaves gave clock edges up to 80 ps at TT there (run T20; the limit is 60). A
tap of fewer than four sinks, each SRAM's among them, stands at the centre of its sinks,
behind a feed buffer at the trunk's column: the tree builder gives so few sinks no buffer, and
a tap at the column would drive the whole wire to them (runs T20 and T21). After global
routing the fast-corner hold repair keeps off every net with under 160 ps of setup slack at SS,
which the slow-corner session before it lists, and so does the hold step of the ECO on the
routed database: a hold cell of 126 ps at SS on such a net cost 119.5 ps of setup at SS in
run T20. A miss that stays because every net of its path is held is repaired at its register
pin, where that pin has at least 80 ps of setup slack at SS: the net into the pin is released
and hold is repaired once more with plain buffers alone (a ``BUFx2`` gives 27 to 30 ps at SS,
``HB4xp67`` 96.5 ps), and the resizer puts behind such a buffer only the loads that miss hold.

A root is padded with ``BUFx12f`` buffers, and the step that decides whether a shortfall gets
a pad is measured in place: two pads go in behind the root's driver, the second one's delay
is the step, and both come out again. The first pad also takes the root's load off its driver
and can make the root faster (by 3.2 ps on the lane's ``clk_half`` port), so its own delay is
no step. The measured steps are 15.7 and 15.8 ps at SS (run T22), where a fixed 25 ps had
been assumed up to run T21.

The flow's own repair and ECO sessions set the same cells not to be used as the flow's stages,
except the kit's hold cells ``HB1xp67`` to ``HB4xp67``, which that list's ``*xp*`` pattern
takes in and which the hold repair places.

Scan clock of the ``clk_adc`` tree
----------------------------------

In shift mode ``scan_clk`` drives every tree. The ``clk_core`` and ``clk_half`` muxes stand at
the clock entry beside the ``scan_clk`` port, but the ``clk_adc`` mux stands beside the
``clk_adc`` port, 340 um north. On a wire of its own from the port, ``scan_clk`` reached the
``clk_adc`` flops 140 to 210 ps before the ingest's ``clk_core`` flops, and the paths between
the two trees, which only shift mode times, missed hold at FF (run T13). The adc mux's scan
input therefore takes the ``clk_core`` trunk's root net, which carries ``scan_clk`` in shift
mode, through a buffer of its own beside the trunk's north branch point and a buffer at
least every 60 um up the column to the mux. The mux selects that input only when
``scan_mode`` is 1, when the trunk carries ``scan_clk``, so the function is the RTL's. A session
at WC with the shift constraints pads that input until the ``clk_adc`` flops' mean arrival
meets the top's ``clk_core`` flops'. That buffer's input loads the root net 180 um from the
root, where it made the north half's lane pins 5 ps later than the south half's, so a buffer
of the same cell stands beside the south branch point on the root net with its output open,
as a balance load (run T16).

Long branches and the east strip
--------------------------------

A wire's resistance sets the delay of a long one, and that delay scales less from SS to FF
than a buffer's. A branch that runs far from the trunk, such as the scan branch to the adc
mux, therefore has a buffer at least every 60 um, so that it tracks the lanes' branches
across corners. The north arm's taps take a leaf of their own, a buffer beside lane 0's leaf
on the same net, and stand 43 um north of it at the arm's floor, so that they pass the same
trunk as region 0's taps. Every node of the trunk, the root too, stands at the mean height
of the lane pins below it, so that the wires to the two halves have the same length; the
root stands in the column beside its mux, 6 um north of it (run T16). The ``clk_half`` flops in the east strip beside each lane have a tap
of their own. No layer above a lane runs east and west (M7 is vertical), so the tap stands
west of the lanes in the gap between two lanes nearest its lane pin, and the wire to its tree
runs east through that gap: a path that the placement's wire estimate also takes.

Lane pins on the routed database
--------------------------------

The branches of each trunk are matched in cells and lengths, but not in their routes: the
detailed router takes the wires across the channel round the channel's signal wires, with
jogs through M3 and M4 that the placement's estimate does not see. On run T24 the leaf wire to
lane 3's last buffer took 8.2 ps (``clk_core``) and 11.3 ps (``clk_half``) at SS, where lane
7's took 5.2 and 5.6 ps, and the inner second-level branches of both halves came 2.4 ps after
the outer ones; the lane pins spread over 10.8 and 13.3 ps against 10. The first step of the
ECO on the routed database therefore measures, on the extraction at SS, TT and FF, each
lane pin's arrival with its last buffer in each of the kit's three threshold-voltage flavours
(``BUFx12f`` in LVT, RVT and SLVT, which share one layout and differ in the implant layer
alone), and gives each last buffer the flavour that brings its clock's eight pins closest
together at the worst corner. A flavour moves a pin by about +7 and -4 ps at SS and +3.5 and
-1.5 ps at FF, so the step evens out what the routes leave; no wire moves, and the ECO's hold
steps that follow see the new arrivals.

Repair after global routing
---------------------------

Global routing moves hold and setup by 10 to 25 ps from the placement's estimate where a
wire runs far (the configuration ports into the north arm, the east strip). After it,
sessions on the global routes' parasitics repair slew, setup and hold at SS, then hold at FF
in each mode, with the global router updating the routes of what they change. The first of
them removes the hold buffers that the sessions before routing left on an input port's wire
ahead of its first fanout: such a buffer delays every path from the port, the longest one
too, and the fast-corner sessions then put back only what the global routes need (run T16:
two on ``cfg_out_ready`` took 33 ps from its setup paths at SS while its hold paths kept
21 ps of slack at FF). The removal follows a chain of such buffers to its end; up to run T21
it stopped after the first, and the second of two on ``cfg_out_ready`` stayed (15.8 ps at SS),
where the own flat timing then missed setup at SS by 2.0 ps.

ECO on the routed database
--------------------------

Detailed routing moves hold by a few picoseconds from the global routes' estimate (run T14
lost 7 to 8 ps of it at FF), more than the 5 ps that the sessions on global routes hold in
reserve. The routed top therefore passes an ECO stage (``flow/common/eco.tcl``) on the
final report's extraction of the routed database: hold repair with buffers at FF, one
session in each mode with no margin (that extraction gave the sign-off command's worst hold
at FF to the picosecond on run T17), each followed by a setup check at SS in both modes
that stops the stage where setup falls more than 1 ps below the lesser of its value before
the ECO and zero. The new buffers are legalised with every other cell locked, so no routed
pin moves; the wires of their nets are destroyed and routed again, and the detailed router
must end with no violation. Where no hold miss is found the stage writes nothing. Before
routing, the step takes the clock nets' non-default rule off, since with it the router left
spacing misses at clock buffers that the ECO had not touched. Where the router stops with
DRT-1231 (a pin without access point), the step destroys the wires of that pin's net too and
routes again. On a scratch copy of the lane with 26 ECO buffers the step ended with no
violation and changed one net besides the ECO's own (``runs/eco_route.rst``). It has not yet
run on the top.

SRAM clock tap
--------------

The SRAMs' clocks hang on their own tap, taken from the top's register tree ahead of its
leaves, so that the SRAM input hold of 50 ps needs fewer delay cells. The eight skew-line
SRAMs take theirs through the clock gate in their wrapper, the profile SRAM at its pin. The
gate is the kit's strongest (``ICGx8DC``): the smallest one, loaded with both clock pins
(50 fF against its 46 fF), took 335 ps at SS with a 709 ps edge, and the SRAM pins came
190 ps after their target (study P2), which no pad can take back. The tap's balance measures
the arrival at the SRAM pins, behind the gate, and stops the stage when an SRAM tap comes
more than half a pad after its target. The lead counts
inside the domain skew. The earliest SRAM pin can arrive the lead plus 20 ps ahead of the
lanes' mean, and the latest lane flop 45 ps after it, so::

    45 + 20 + lead <= 100 ps      gives      lead <= 35 ps

A lead of 60 ps would break the domain even with the register tree exactly on the mean
(45 + 60 = 105 ps). We budget the lead at 35 ps and the rest of the SRAM input hold as delay
cells::

    SRAM input hold                  50 ps
      tap lead                       35 ps
      delay cells                    15 ps
    hold uncertainty                 10 ps, covered by the launching flop's clock-to-output

The launching flop's clock-to-output is at least 25 ps at FF with the 5% early derate (kit
Liberty, ``DFFHQNx1`` at its lightest load). Where the built lead comes out below 35 ps, hold
repair adds the difference, and the hold-buffer report counts it under macro pins. On the
read side the SRAM data leave at least 196 ps after the SRAM clock (218 ps less the 10%
derate). Against a lane flop up to 100 ps later that still leaves about 80 ps of hold
margin after the uncertainty, so the read data need no delay cells.

``clk_half`` window at the lane
-------------------------------

When a lane is timed alone, its SDC must cover every offset that the top can deliver between
``clk_half`` and ``clk_core`` at its pins. The top's own check holds this offset within 30 ps
at every corner. In addition, the two trunks after the divider are timed with opposite
derates in a flat run. Each trunk is at most 330 ps, so the derates can move them apart by::

    0.05 * 330 + 0.05 * 330 = 33 ps
    window = 30 + 33 = 63 ps, rounded to 65 ps

The lane SDC gives ``clk_half`` an early and a late source latency of 65 ps below and above
that of ``clk_core``, so that its paths between the two clocks close in both directions when it
is timed alone and stay closed in flat timing.


Lane port budgets
=================

Every lane port is registered on at least one side of the boundary, so a boundary path is one
flip-flop, the channel wire and little logic. We give each port an outside share of the
path's time and time the lane against it. Delays count from the mean clock arrival at the
lane's registers on the port's paths, as the sign-off timing counts them.

The top's clock-to-output is about 60 ps at SS, and its longest channel route, from the centre
of the spine to the farthest lane, is about 250 ps with repeaters. An outside share of 600 ps
on ``clk_core`` ports leaves the top about 300 ps of margin and the lane 370 ps after the
uncertainty for an input buffer and its wire to the first flop. Outputs to the spine get the
same 600 ps, since the far end has the long wire and the DFT's first adder level. The
skew-line path is the SRAM read (218 ps, 240 ps with the 10% derate) less the 35 ps tap lead,
two mux levels and a short wire, about 330 ps, and 650 ps keeps a margin for that estimate.
``eq_data`` leaves the lane 800 ps after the ``clk_half`` edge, which leaves the top 300 ps for
the strip to the east edge ahead of the equalizer's 900 ps. The strip is a few micrometres
long, because the lanes stand against the east edge. The lane needs the 800 ps because the
same paths carry about 140 ps of hold buffers at FF, which take about three times that at
SS. With 600 ps the routed lane missed setup on ``eq_data`` by 32.7 ps (run L4), and with
700 ps by 9.7 ps (run L5).

.. list-table:: Lane port budgets
   :header-rows: 1
   :widths: 30 16 18 14 22

   * - ports
     - clock
     - max delay (share)
     - min delay
     - far end
   * - ``br_in_*``, ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``eq_phase``,
       ``rst_n``
     - ``clk_core``
     - in 600 ps (60%)
     - in 0 ps
     - top register
   * - ``sk_data``, ``sk_valid``
     - ``clk_core``
     - in 650 ps (65%)
     - in 100 ps
     - SRAM and mux, valid register
   * - ``br_out_*``, ``reg_rdata``, ``reg_rvalid``
     - ``clk_core``
     - out 600 ps (60%)
     - out 0 ps
     - DFT input, bus register
   * - ``eq_corr``
     - ``clk_half`` launch, ``clk_core`` capture
     - in 500 ps (50% of 1,000 ps)
     - in 0 ps
     - correction register in the strip
   * - ``rst_half_n``
     - ``clk_half``
     - in 1,000 ps (50%)
     - in 0 ps
     - top register
   * - ``eq_data``, ``eq_valid``
     - ``clk_half``
     - out 1,200 ps (60%)
     - out 0 ps
     - top port, equalizer
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` in ``func``
     - 600 ps (60%)
     - 0 ps
     - pin, top flop or lockup latch

In shift mode every port keeps its share at 60% of the 10 ns scan period, 6,000 ps, with the
functional minimum delays, because the trees and the flops are the same. ``scan_clk`` then
reaches both clock pins, and no window is needed between them because chains change trees
only through lockup latches.

For hold each side promises that its launching flops change a port no earlier than the mean
clock arrival. The minimum outside delay is then 0, and the capturing side pads its own
paths. The skew-line inputs are the exception, because the SRAM read delay is always in front
of them (196 ps with the 10% early derate, less the 35 ps lead), so 100 ps is taken. The
``clk_half`` window applies at both ends of the ``eq_data`` and ``rst_half_n`` paths, so these are
held about 140 ps past the clock inside the lane, which also covers the equalizer's 60 ps
receiver hold at the top. Those hold buffers are then paid once in the lane and repeated in
all eight copies.


Hold budget
===========

Hold buffers must stay under 8% of the standard-cell area at each level. The project's
hold-buffer report measures this on the routed database at FF. It counts the buffers that hold
repair inserted against the level's own standard cells, without taps, fill, decap or macros, so
the lanes do not count at the top, and it assigns each buffer to a cause by the loads behind
it.
One ``BUFx2`` (0.073 um2) gives 11 to 13 ps at FF by the kit's Liberty.

The limit is a share of an area that includes the buffers themselves. With A0 the routed
standard-cell area without hold buffers, the buffers H may take::

    H < 0.08 * (A0 + H)      gives      H < 0.087 * A0

We take A0 from the routed runs, since the plan in "Planned size" rests on them. The lane has
6,154 um2 (run L6, 6,441.8 um2 less 287.4 um2 of hold buffers), so H stays under 535 um2. The
top has 6,638 um2 (run T7, 7,311.8 um2 less 674.3 um2), so H stays under 577 um2. A hold
buffer averages 0.073 um2 in the lane and 0.102 um2 at the top in these runs, and the counts
below use those figures. Shares are of A0 plus the planned buffers.

The first plan, on the estimate's 19,000 top cells, left the top only 182 um2 and needed about
16% without its measures (design review, DR-6). Those measures stand: the SRAM clock tap
leads the register tree by at most 35 ps, the east outputs are held inside the lane, and the
chains are stitched by clock branch. The larger plan gives three times the room, but scan
takes far more than that plan assumed, at both levels.

.. list-table:: Top hold budget by cause
   :header-rows: 1
   :widths: 15 41 16 10 9 9

   * - cause
     - basis
     - run T15 (release 1.0)
     - buffers
     - um2
     - share
   * - scan
     - 7,902 top flops in sixteen segments, 18 lockup latches. The lane's 0.030 um2 a scan
       flop (run L6) gives 240 um2
     - 2,323, 237.1 um2, 3.32%
     - 2,550
     - 260
     - 3.6%
   * - macro pin
     - 682 SRAM inputs (eight times two enables, 14 address bits and 64 data bits, and the
       profile SRAM's 42, with the write masks tied), 15 ps each after the 35 ps tap lead,
       one or two buffers a pin. The report counts a buffer on the logic ahead of the pin
       as upstream
     - 319 upstream, 32.6 um2, 0.46%
     - 1,000
     - 102
     - 1.4%
   * - lane boundary
     - about 1,260 lane port bits launched or taken by top flops that sit within 20 ps of the
       lanes' mean arrival. ``sk_*`` needs none, because its read delay covers hold
     - 21, 2.1 um2, 0.03%
     - 800
     - 82
     - 1.1%
   * - domain crossing
     - about 30 bits between ``clk_core`` and ``clk_half`` in the clock unit and the
       ``eqK_valid`` port gates, four or five buffers each. ``clk_adc`` crossings have no hold
       check
     - 7, 0.7 um2, 0.01%
     - 150
     - 15
     - 0.2%
   * - top-level port
     - 164 inputs (``cfg_*``, ``half_sync``, ``eqK_corr``) at a minimum delay of 0 from the
       mean arrival, two buffers each
     - 298, 30.7 um2, 0.43%
     - 330
     - 34
     - 0.5%
   * - one clock
     - paths between two top registers on the same clock, one buffer each
     - 387, 39.5 um2, 0.55%
     - 60
     - 6
     - 0.1%
   * - total
     -
     - 3,497, 357.2 um2, 5.01%, with 142 (0.20%) that only the shift repair places
     - 4,890
     - 499
     - 7.0% of 8%

Run T15 (release 1.0) meets the budget with 3.0 points to spare; run T9 took 4.35% and run T14
4.45%. Run T7 had taken 9.22% (6,607 buffers),
with the top's clock trees far off their budgets: 1,318 of the ingest's ``clk_adc`` flops hung
on one unbuffered net, and the top's ``clk_core`` flops spread from 46 ps ahead of the lanes'
mean arrival to 127 ps behind it. With the trees of run T9 the lane boundary and the domain
crossings need almost nothing, and scan stays under its share because the chains are stitched
by clock branch. The macro pins take less than planned because the SRAM tap leads by 19.5 to
30.5 ps, inside its 35 ps. The plan has no row for the buffers that only the shift repair
places, on the ingest's ``clk_adc`` to ``clk_core`` paths, which shift mode times on the one
scan clock. Run T13 needed 258 of them (0.37%), and 5.67% in all; run T15 142 (0.20%); run T14,
where the ``clk_adc`` tree takes ``scan_clk`` from the ``clk_core`` trunk, 16 (0.02%).

The lane's budget is taken the same way from run L6.

.. list-table:: Lane hold budget by cause
   :header-rows: 1
   :widths: 15 41 16 10 9 9

   * - cause
     - basis
     - run L6
     - buffers
     - um2
     - share
   * - lane boundary
     - 129 outputs ``eq_data`` and ``eq_valid``, held about 140 ps past the clock (the 65 ps
       ``clk_half`` window at both ends and 10 ps of uncertainty), eight to eleven buffers each
       (runs L4, L5). About 140 inputs at a minimum delay of 0
     - 1,223, 89.2 um2, 1.38%
     - 1,300
     - 95
     - 1.5%
   * - domain crossing
     - about 160 bits between ``clk_core`` and ``clk_half`` (gearbox to word register,
       ``eq_corr``, flags back to ``clk_core``) in the 65 ps window
     - 701, 51.1 um2, 0.79%
     - 750
     - 55
     - 0.9%
   * - scan
     - 4,736 flops in two chains ordered by location. Neighbours on one leaf have almost no
       clock-to-SI delay to spare at FF
     - 1,975, 144.0 um2, 2.24%
     - 2,100
     - 153
     - 2.4%
   * - macro pin
     - none, the lane holds no macro
     - 0
     - 0
     - 0
     - 0%
   * - one clock
     - paths between two lane registers on the same clock
     - 43, 3.1 um2, 0.05%
     - 100
     - 7
     - 0.1%
   * - total
     -
     - 3,942, 287.4 um2, 4.46%
     - 4,250
     - 310
     - 4.8% of 8%

The lane's budget sits close to what run L6 measured and keeps 3.2% of margin. Its largest
share after scan is the hold on ``eq_data``, which the window makes about twice what the
equalizer's 60 ps receiver hold needs. We keep it because the lane is then safe for any offset
that the top can deliver. Hold inside a block can read a few ps worse in flat timing than when
the block is timed alone, and a lane that must be hardened again costs more than buffers at
the top.

The report by cause after each routed run is compared with these tables. The limit is the 8%
total, and a cause above its budget is a finding for the next run even while the total passes.


Power and IR drop
=================

Static IR drop is limited to 3% per rail in all. Drops add across the hierarchy, because a
lane cell sees the top grid's drop at the lane's power pins plus the lane's own, so we share
the limit as 1.0% in the lane and 2.0% at the top. At the typical corner's 0.70 V that is
7 mV and 14 mV.

The lane's grid ends in power pins on M6. The top's grid reaches M7, whose straps cross the
lanes and join their M6 pins. The analysis counts 2.0 mW for each skew-line SRAM and 0.8 mW
for the profile SRAM, 16.8 mW in all, added at their instances.


Targets
=======

These are the specification's limits. Sign-off measures most of them, and the project's own
scripts measure the rest.

.. list-table:: Targets
   :header-rows: 1
   :widths: 50 50

   * - target
     - limit
   * - setup at SS 0.63 V 100 C, 5% OCV
     - met on every clock in ``func`` and ``shift``
   * - hold at SS, TT and FF
     - met in every mode, flat hold also checked at TT in both modes
   * - ADC port
     - ``adc_*`` change no earlier than 40 ps and settle by 400 ps after each ``clk_adc`` rise
   * - configuration stream and ``half_sync``
     - 550 ps input and output delay on ``clk_core``
   * - ``eqK_data``, ``eqK_valid``
     - 900 ps output delay, 60 ps receiver hold, on ``clk_half``
   * - ``eqK_corr``
     - 900 ps input delay on ``clk_half``
   * - skew
     - 80 ps within a lane, 100 ps across a domain
   * - insertion
     - 600 ps ``clk_core``, 710 ps ``clk_half``, 350 ps ``clk_adc``
   * - hold buffers
     - under 8% of standard-cell area at each level
   * - SLVT cells
     - at most 28% of cells at each level
   * - lane outline
     - 3:2 rectangle at 58% utilization, M1 to M6
   * - top outline
     - channels of at most 12 um, M1 to M7
   * - static IR drop
     - 1.0% lane, 2.0% top, 3% per rail
   * - throughput
     - ``samples_per_valid_cycle`` of 2.0 at both levels
   * - correction latency
     - at most 20 core cycles, ports included
   * - power at TT on the sign-off command's workload
     - at most 24.5 mW for a lane and 287.8 mW for the top, 10% below release 1.1's
       27.2 and 319.8 mW


References
==========

- High Rate Digital Demodulator ASIC, section "HRDD Architecture" (full-rate system clock with
  a slower data valid clock).
- Research on the synchronization algorithms and the parallel structure of a high-speed OQPSK
  all-digital demodulator, thesis abstract, item 3 (parallel structure of the processing).

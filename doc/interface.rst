===================
Ponza-PFB interface
===================

Ponza-PFB takes 128-bit ADC words on ``clk_adc``, configuration packets on a 32-bit
valid/ready stream on ``clk_core``, and one 16-bit timing correction per subcarrier on
``clk_half``. It delivers eight streams of interpolated subcarrier samples, four to a 128-bit
word, on ``clk_half``. This note gives everything that can be seen at the ports of ``pfb_top``
and ``pfb_lane`` and at the registers, with the outcome wherever two requests can meet on one
address or resource. The arithmetic is in the specification's section "Data path", the clock
and reset sequences in its sections "Clocks" and "Resets".

Port delays count from the mean clock arrival at the registers on the port's paths, except
for the ADC port, which is timed against the clock at the pin. Driving cells and loads are
set in the constraints.


Top ports
=========

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - port
     - dir
     - width
     - clock
     - budget and notes
   * - ``clk_core``
     - in
     - 1
     -
     - 1.000 ns, from the chip PLL
   * - ``clk_adc``
     - in
     - 1
     -
     - 1.1428 ns, from the ADC, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - 10 ns, shift mode only
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - active low, resets the ``clk_core`` and ``clk_half`` domains. Timed only by a maximum
       delay of 500 ps and no hold check
   * - ``rst_adc_n``
     - in
     - 1
     - asynchronous
     - active low, resets the ``clk_adc`` domain. Timed only by a maximum delay of 500 ps and
       no hold check
   * - ``half_sync``
     - in
     - 1
     - ``clk_core``
     - 550 ps input delay. A 1 at edge t announces an equalizer ``clk_half`` rising edge at
       edge t + 1
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``scan_clk``
     - 6.0 ns input delay in shift, 450 ps on ``clk_core`` in ``func``. Bit k enters chain k
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - 6.0 ns output delay in shift, 100 ps on ``clk_core`` in ``func``. Bit k leaves chain k

.. list-table:: Data and configuration
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - port
     - dir
     - width
     - clock
     - budget and notes
   * - ``adc_data[127:0]``
     - in
     - 128
     - ``clk_adc``
     - changes no earlier than 40 ps and is settled by 400 ps after each rise at the pin,
       captured on the falling edge
   * - ``adc_valid``
     - in
     - 1
     - ``clk_adc``
     - as ``adc_data``. High for a word to be taken
   * - ``cfg_in_data[31:0]``
     - in
     - 32
     - ``clk_core``
     - 550 ps input delay
   * - ``cfg_in_sop``
     - in
     - 1
     - ``clk_core``
     - 550 ps input delay. Marks the first word of a packet
   * - ``cfg_in_valid``
     - in
     - 1
     - ``clk_core``
     - 550 ps input delay
   * - ``cfg_in_ready``
     - out
     - 1
     - ``clk_core``
     - 550 ps output delay. Low while the core domain is in reset
   * - ``cfg_out_data[31:0]``
     - out
     - 32
     - ``clk_core``
     - 550 ps output delay
   * - ``cfg_out_sop``
     - out
     - 1
     - ``clk_core``
     - 550 ps output delay. Marks the response header
   * - ``cfg_out_valid``
     - out
     - 1
     - ``clk_core``
     - 550 ps output delay. Low while the core domain is in reset
   * - ``cfg_out_ready``
     - in
     - 1
     - ``clk_core``
     - 550 ps input delay
   * - ``eqK_data[127:0]``, K = 0 .. 7
     - out
     - 128
     - ``clk_half``
     - 900 ps output delay, 60 ps receiver hold. Driven by lane K's word register
   * - ``eqK_valid``, K = 0 .. 7
     - out
     - 1
     - ``clk_half``
     - 900 ps output delay, 60 ps receiver hold. Low while the core domain is in reset
   * - ``eqK_corr[15:0]``, K = 0 .. 7
     - in
     - 16
     - ``clk_half``
     - 900 ps input delay. Correction for lane K

Top chain k runs from ``scan_in[k]`` through ``scan_in[k mod 2]`` of lane floor(k/2), out of that
lane's ``scan_out[k mod 2]``, through a segment of top flip-flops and out at ``scan_out[k]``. In
the RTL the chains are wired through the lanes only and the flow stitches the flip-flops.


Lane ports
==========

``pfb_lane`` has one parameter, ``TAPS`` (taps per branch, 3, legal 3 to 6), which the top does
not override. Every lane port is registered on at least one side of the boundary. The budgets
are derived in the specification's section "Lane port budgets". Resets are synchronous and
active low.

.. list-table:: Lane ports
   :header-rows: 1
   :widths: 22 6 7 17 20 28

   * - port
     - dir
     - width
     - clock
     - budget (max, min)
     - notes
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 1.000 ns
   * - ``clk_half``
     - in
     - 1
     -
     -
     - 2.000 ns, within 65 ps of ``clk_core`` at the pin
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - in 600, 0 ps
     - resets the lane's ``clk_core`` logic
   * - ``rst_half_n``
     - in
     - 1
     - ``clk_half``
     - in 1,000, 0 ps
     - resets the lane's ``clk_half`` logic
   * - ``scan_en``
     - in
     - 1
     - static per mode
     -
     - chain shift: selects the scan input of every flop
   * - ``scan_in[1:0]``
     - in
     - 2
     - ``scan_clk``
     - in 6,000, 0 ps
     - unread in the RTL
   * - ``scan_out[1:0]``
     - out
     - 2
     - ``scan_clk``
     - out 6,000, 0 ps
     - tied low in the RTL
   * - ``br_in_data[31:0]``
     - in
     - 32
     - ``clk_core``
     - in 600, 0 ps
     - branch pair from the commutator
   * - ``br_in_valid``
     - in
     - 1
     - ``clk_core``
     - in 600, 0 ps
     - one pair per valid word
   * - ``br_in_swap``
     - in
     - 1
     - ``clk_core``
     - in 600, 0 ps
     - swap marker, meaningful with ``br_in_valid``
   * - ``br_out_data[63:0]``
     - out
     - 64
     - ``clk_core``
     - out 600, 0 ps
     - filter pair to the DFT
   * - ``br_out_valid``
     - out
     - 1
     - ``clk_core``
     - out 600, 0 ps
     - low for the first TAPS-1 pairs after reset
   * - ``sk_data[63:0]``
     - in
     - 64
     - ``clk_core``
     - in 650, 100 ps
     - skew-line pair, from the SRAM through at most two mux levels
   * - ``sk_valid``
     - in
     - 1
     - ``clk_core``
     - in 650, 100 ps
     - from a register, same cycle as ``sk_data``
   * - ``eq_data[127:0]``
     - out
     - 128
     - ``clk_half``
     - out 1,200, 0 ps
     - driven by the word register, holds while ``eq_valid`` is low
   * - ``eq_valid``
     - out
     - 1
     - ``clk_half``
     - out 1,200, 0 ps
     - driven by the word register
   * - ``eq_corr[15:0]``
     - in
     - 16
     - ``clk_half`` launch, ``clk_core`` capture
     - in 500, 0 ps
     - from the top's correction register
   * - ``eq_phase``
     - in
     - 1
     - ``clk_core``
     - in 600, 0 ps
     - high in the ``clk_core`` cycles that end with a ``clk_half`` rising edge
   * - ``reg_valid``
     - in
     - 1
     - ``clk_core``
     - in 600, 0 ps
     - one access
   * - ``reg_write``
     - in
     - 1
     - ``clk_core``
     - in 600, 0 ps
     - 1 write, 0 read
   * - ``reg_addr[4:0]``
     - in
     - 5
     - ``clk_core``
     - in 600, 0 ps
     - lane register address
   * - ``reg_wdata[15:0]``
     - in
     - 16
     - ``clk_core``
     - in 600, 0 ps
     - write data
   * - ``reg_rdata[15:0]``
     - out
     - 16
     - ``clk_core``
     - out 600, 0 ps
     - read data, meaningful with ``reg_rvalid``
   * - ``reg_rvalid``
     - out
     - 1
     - ``clk_core``
     - out 600, 0 ps
     - exactly 2 cycles after an accepted read

All budgets are in ps. The ``eq_corr`` budget is against ``clk_half``, on a path of one
``clk_core`` cycle. The ``scan_*`` budgets are those of shift mode. In ``func`` they are timed on
``clk_core`` with 600 ps, and in shift every other port has 6,000 ps with its functional
minimum.


Sample and word formats
=======================

Samples are two's complement. A 16-bit sample is in units of the DFT output, and the
correction and the fractional delay are in units of 2^-16 sample.

.. list-table:: Formats
   :header-rows: 1
   :widths: 30 70

   * - item
     - layout
   * - ADC word, ``adc_data[127:0]``
     - eight 8-bit complex samples, s = 0 oldest to 7 newest, I at [16s+7:16s], Q at
       [16s+15:16s+8]
   * - branch pair, ``br_in_data[31:0]``
     - even frame I [7:0], Q [15:8], odd frame I [23:16], Q [31:24], 8 bits each
   * - 16-bit complex sample
     - I at [15:0], Q at [31:16]
   * - pair word, ``br_out_data``, DFT output, ``sk_data`` (64 bits)
     - even (older) sample at [31:0], odd (newer) sample at [63:32]
   * - output word, ``eqK_data[127:0]``
     - four 16-bit complex samples, sample n at [32n+31:32n], oldest at [31:0], newest at
       [127:96]
   * - correction, ``eqK_corr[15:0]``
     - signed, in 2^-16 sample
   * - lane register value, ``reg_wdata``, ``reg_rdata``
     - 16 bits, coefficients signed, ``FRAC_DELAY`` and ``RATE`` unsigned

Output sample k of lane K interpolates its skew-line input at the position
b_k + (phi_k + f + c) / 65536, so a larger f or c takes a later input position. The words on
``eqK_data`` carry these samples in order with no gap inside the stream.


ADC port
========

A word is offered after ``clk_adc`` rising edge A when ``adc_data`` and ``adc_valid`` change 40 ps to
400 ps after A. It is captured on the falling edge that follows and taken when ``adc_valid``
is high, neither reset holds the FIFO's write side and the FIFO has room. The port has no
ready. A word offered while the write side holds is dropped, and a word that finds the FIFO
full is dropped and sets ``FIFO_OVERFLOW``.

When ``rst_adc_n`` falls between two ``clk_adc`` edges, with A1 the first rising edge after the
fall, the word offered after A2 is the last one taken and the word offered after A3 the first
one dropped. Every word taken before the drop is still delivered. When ``rst_adc_n`` rises
between two edges, with A1 the first rising edge after the rise, the words offered after A1 to
A18 are dropped and the word offered after A19 is the first one taken. After a core
reset the first word delivered is w = 0. Which ADC word that is depends on where the write
side's release falls, so a test that needs it stops ADC traffic around the release.


Equalizer ports
===============

Lane K's word register launches ``eqK_data`` and ``eqK_valid`` on a ``clk_half`` rising edge, and
the equalizer captures them at its next ``clk_half`` rising edge. ``eqK_valid`` is high for one
``clk_half`` cycle for each word. While it is low, ``eqK_data`` keeps the previous word. Gaps are
normal, because the lane can send four samples per ``clk_half`` cycle and needs at most 3.5.

``eqK_corr`` is taken at every ``clk_half`` rising edge and has no valid. The latest value
applies to the samples that pass the offset add after it reaches the lane. The first sample
computed with a new value reaches the equalizer within 20 ``clk_core`` cycles, counted from the
equalizer's ``clk_half`` edge that launches it to the ``clk_half`` edge that captures the word
holding that sample.

The equalizers drive ``half_sync`` so that it is sampled 1 at the ``clk_core`` edge before each
of their ``clk_half`` rising edges. The block uses only the first 1 after a core reset to start its
divider. Later ones that agree are ignored, and one that disagrees sets ``HALF_PHASE_ERROR``.


Configuration stream
====================

Both directions use a valid/ready handshake. A word is transferred at a rising ``clk_core`` edge
at which valid and ready are both high. The block holds ``cfg_out_data`` and ``cfg_out_sop``
stable and ``cfg_out_valid`` high until the word is transferred, except that ``cfg_out_valid``
falls without a transfer when a core reset begins. ``cfg_in_ready`` and ``cfg_out_valid`` are low
while the core domain is in reset. Otherwise the timing of ``cfg_in_ready`` is free.

Packets
-------

.. list-table:: Request header, the word with ``cfg_in_sop`` = 1
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [31:28]
     - opcode, 1 WRITE, 2 READ, any other value is an error
   * - [27:24]
     - reserved, sent as 0 and ignored
   * - [23:16]
     - count, the number of data words, 1 to 255
   * - [15:0]
     - word address of the first data word

A WRITE header is followed by count data words with ``cfg_in_sop`` = 0, written in order to the
address, the address + 1 and so on. A READ has no data words.

.. list-table:: Response header, the word with ``cfg_out_sop`` = 1
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [31:28]
     - opcode of the request
   * - [27:24]
     - status
   * - [23:16]
     - count of the request
   * - [15:0]
     - address of the request

Every request gets exactly one response. A READ with status OK is followed by count data
words with ``cfg_out_sop`` = 0, the values of the address, the address + 1 and so on. Every
other response is the header alone.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - name
     - meaning
   * - 0
     - OK
     - the request was carried out
   * - 1
     - BAD_OPCODE
     - the opcode is neither WRITE nor READ
   * - 2
     - BAD_ADDRESS
     - an address of the range address to address + count - 1 is not mapped. Nothing of the
       packet is written
   * - 3
     - BUSY
     - a WRITE whose range holds a ``SHADOW_COEF`` address of any lane, ``PROFILE_LOAD`` or ``SWAP``
       while ``SWAP_PENDING`` is set. Nothing of the packet is written
   * - 4
     - TRUNCATED
     - a word with ``cfg_in_sop`` = 1 arrived before the last data word of an accepted WRITE. The
       words already written stay written
   * - 5
     - BAD_COUNT
     - the count is 0

Processing
----------

The engine handles one packet at a time, in order. It sends a request's whole response before
it takes the next request's header.

- While the engine waits for a header, after reset and between packets, every word with
  ``cfg_in_sop`` = 0 is taken and discarded, and ``DISCARD_COUNT`` counts it, saturating at 65535.
- A header is checked in this order: opcode, count, addresses, and for a WRITE the swap rule.
  The first check that fails gives the status. A refused request is answered at once and the
  engine waits for a header again, so the data words of a refused WRITE are discarded and
  counted in ``DISCARD_COUNT``.
- An accepted WRITE takes its data words and writes each one before it takes the next. Its
  OK response follows the last data word, once every effect of the packet has been issued
  (a profile load has completed). A word with ``cfg_in_sop`` = 1 among the data words ends the
  packet with TRUNCATED, and that word is then taken as the next header.
- An accepted READ is answered with the header and count data words.
- Bits [27:24] of a request header are ignored.

Address map
-----------

Addresses are 16-bit word addresses and data are 32 bits. Unused bits read 0 and are ignored
on a write. A write to a read-only register is ignored, and a read of a write-only register
returns 0, both with status OK. Every address not in the table is unmapped.

.. list-table:: Address map
   :header-rows: 1
   :widths: 22 22 12 44

   * - address
     - name
     - access
     - meaning
   * - 0x0000 to 0x00FF
     - ``PROFILE[n]``
     - RW
     - profile SRAM word n, 32 bits. Profile p is words 64p to 64p + 63, and tap t of lane l
       is word 64p + 8l + t, bits [15:0]
   * - 0x0100
     - ``PROFILE_LOAD``
     - W
     - bits [1:0] give p. Copies profile p into the shadow bank of every lane, taps 0 to
       TAPS-1, inside the packet
   * - 0x0101
     - ``SWAP``
     - W
     - any value requests a swap of every lane's banks
   * - 0x0102
     - ``STATUS``
     - R, W1C
     - bit 0 ``SWAP_PENDING`` (read only), bit 1 ``HALF_PHASE_ERROR`` (sticky), bit 2
       ``FIFO_OVERFLOW`` (sticky). Writing 1 to a sticky bit clears it
   * - 0x0103
     - ``DISCARD_COUNT``
     - R
     - bits [15:0], words discarded while waiting for a header
   * - 0x0104
     - ``TAPS``
     - R
     - the lane parameter TAPS
   * - 0x0110 + k, k = 0 .. 7
     - ``SKEW_DELAY_k``
     - RW
     - bits [8:0], delay of skew line k in samples. A written value above 256, taken as a
       32-bit unsigned number, stores 256. A write restarts the line
   * - 0x1000 + 0x20 l + a, l = 0 .. 7
     - lane l register a
     - see below
     - a is the lane-local address, 0 to 17

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 12 22 14 52

   * - a
     - name
     - access
     - meaning
   * - 0 to 7
     - ``SHADOW_COEF[a]``
     - RW
     - bits [15:0], signed coefficient of tap a in the shadow bank. For a >= TAPS it reads 0
       and a write is ignored. BUSY while ``SWAP_PENDING`` is set
   * - 8 to 15
     - ``ACTIVE_COEF[a - 8]``
     - R
     - bits [15:0], signed coefficient in use. Reads 0 for a - 8 >= TAPS
   * - 16
     - ``FRAC_DELAY``
     - RW
     - bits [15:0], unsigned fractional delay f in 2^-16 sample
   * - 17
     - ``RATE``
     - RW
     - bits [15:0], unsigned rate r of the accumulator

Lane register values reach the top's data word zero-extended, so a negative coefficient reads
with bits [31:16] at 0.

A ``PROFILE_LOAD`` reads word 64p + 8l + t for every lane l and tap t below TAPS and writes its
bits [15:0] to ``SHADOW_COEF[t]`` of lane l. A ``SWAP`` sets ``SWAP_PENDING``, and its packet is
answered without waiting for the swap. The configuration unit then waits until every shadow write already issued has reached
its lane and asks the commutator to tag the next pair that it sends with ``br_in_swap``.
``SWAP_PENDING`` clears when that pair has passed the filter input of every lane. A swap waits
as long as no ADC words flow.

Reset values
------------

A core reset returns every register to 0. That includes ``STATUS`` with its sticky bits,
``DISCARD_COUNT``, every ``SKEW_DELAY_k``, both coefficient banks, ``FRAC_DELAY`` and ``RATE`` of
every lane. ``TAPS`` reads the parameter, 3. The profile SRAM keeps its content. An ADC reset
alone touches no register.

Lane register bus
-----------------

The configuration unit reaches each lane through a pipeline of fixed depth, equal for all
lanes. Each lane has its own ``reg_valid``, and the other bus inputs may be common to all lanes.
An access is one cycle with ``reg_valid`` high, ``reg_write`` selecting a write or a read, and
``reg_addr`` and ``reg_wdata``. At most one access is on a lane's bus in a cycle. A read answers with
``reg_rdata`` and ``reg_rvalid`` high exactly 2 ``clk_core`` cycles after the cycle with
``reg_valid`` high at the lane's pins. A write to ``FRAC_DELAY`` or ``RATE`` takes effect from the
next ``clk_core`` cycle. A pair with ``br_in_swap`` copies every ``SHADOW_COEF`` write that reached
the lane's pins in an earlier cycle, and none from its own cycle. A lane address of 18 to 31 reads 0 and ignores writes, although the
top never sends one.


Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 22 30 48

   * - resource
     - requests
     - outcome
   * - profile SRAM
     - a ``PROFILE`` read or write and a profile load
     - cannot meet. The engine handles one packet at a time, and the load runs inside its
       packet
   * - shadow bank of a lane
     - a shadow write (direct or by ``PROFILE_LOAD``) and a swap
     - cannot meet. While ``SWAP_PENDING`` is set, shadow writes, ``PROFILE_LOAD`` and ``SWAP``
       get BUSY and nothing of their packet is written. The marker is sent only after every
       shadow write already issued has reached its lane
   * - other registers during a swap
     - a write of ``FRAC_DELAY``, ``RATE``, ``SKEW_DELAY_k``, ``PROFILE[n]`` or ``STATUS`` while
       ``SWAP_PENDING`` is set
     - taken as usual
   * - active bank of a lane
     - a read of ``ACTIVE_COEF`` while ``SWAP_PENDING`` is set
     - order free, the read returns the old or the new bank
   * - active bank of a lane
     - the swap and the filtering of a pair
     - the pair that carries the marker and every later pair use the new bank
   * - lane register
     - a read and a write in one cycle
     - cannot happen. There is one bus access at a time
   * - skew-line SRAM
     - a read and a write of one address in one cycle
     - never happens. The read distance stays within 1 to 127 words, and the simulation model
       reports an error if it occurs
   * - skew line
     - a ``SKEW_DELAY_k`` write during traffic
     - the line restarts. Its word 0 is the word that meets the write at the line, or the next
       word if none does, and no word leaves until 2j >= d. Every word leaves through the old
       line or the new one, so a write of 0 over 0 loses no sample. Which word meets the write
       depends on the bus and the traffic. The lane does not restart and continues its own
       input stream with the words that follow
   * - ``FRAC_DELAY``, ``RATE``
     - a write and the samples in flight
     - order free. The value applies from the next ``clk_core`` cycle after the lane takes it,
       and which sample is the first to use it depends on the bus and the traffic. Write them
       while no ADC words flow, or accept either value for samples in flight
   * - lane correction register
     - a new ``eqK_corr`` and a sample at the offset add
     - the sample uses the value in the register when it passes. The first moved sample
       reaches the equalizer within 20 ``clk_core`` cycles
   * - sticky ``STATUS`` bit
     - a write of 1 and a new event in the same cycle
     - the event wins and the bit stays 1
   * - ``STATUS``
     - a read and a new event in the same cycle
     - the read returns the value before the event, and the next read shows it
   * - ``DISCARD_COUNT``
     - a discarded word and a read
     - cannot meet. Words are discarded only while the engine waits for a header
   * - ``SWAP_PENDING``
     - a swap with no ADC words flowing
     - the swap waits, ``SWAP_PENDING`` stays set and further shadow writes get BUSY
   * - divider
     - a ``half_sync`` of 1 that disagrees with the running phase
     - the divider does not move, and ``HALF_PHASE_ERROR`` is set
   * - ingest FIFO
     - an ADC word and a full FIFO
     - the word is dropped, and ``FIFO_OVERFLOW`` is set
   * - configuration stream
     - a core reset during a packet
     - the packet is lost and gets no response. Which of its ``PROFILE[n]`` words reach the SRAM
       is free, and every other word keeps its content. Every register returns to 0, and the
       rest of the packet, sent without sop, is discarded after the reset
   * - configuration stream
     - a response and a stalled ``cfg_out_ready``
     - the response waits and the engine takes no new header until the response is
       transferred

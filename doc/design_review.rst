=============
Design review
=============

The plan was checked before any design work by working concrete cases through it, and its
budgets were recomputed. The first pass gave DR-1 to DR-10. A second pass over the changed
plan gave R2-1 to R2-5. A third pass, over the top's clock structure after its routed runs,
gave R3-1 to R3-3. A fourth pass, over the clock gates that the power work put in front of
the skew-line SRAMs, gave R4-1 to R4-3; it worked the gated line through Icarus against the
ungated one (three seeds of 200,000 cycles with random traffic, delay writes and resets, no
mismatch) and the gate's loads through the kit's Liberty in OpenSTA. Every finding below
changed the plan, and the specification holds the result.

Tests are runs of the top testbench (``tb/pfb_top_tb.sv``) and the lane testbench
(``tb/pfb_lane_tb.sv``), selected by ``+test=``. Runs of the flow are named as planned.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Ingest FIFO with write pointer 13 and read pointer 12. ``rst_adc_n`` alone clears the
       write pointer, three Gray bits change at once, the core side can sample 2 and then pops
       six stale words. ``rst_core_n`` alone leaves the write side seeing 13 words that the
       read side reads again.
     - high
     - Both pointers clear while either side holds, each reset is carried synchronized to the
       other side, the write side drops ADC words until both are out of reset, and the write
       pointer clears only once the read side holds and reports idle. Both sides restart empty.
     - top ``reset_adc``, ``reset_core``
   * - DR-2
     - Rate 2^-8 per output. A carry every 128 valid cycles moves the windows one sample
       ahead of a source that gives exactly two samples a cycle, so a window soon needs a
       sample that has not arrived.
     - high
     - Unsigned rate, a carry step emits one sample, each sample has its own valid through
       Horner and the gearbox (residue 0 to 3), a step runs once word j + 2 has arrived, and
       the window buffer covers the correction range both ways.
     - top ``carry``, lane ``carry``, ``small_rate``, ``corr``, ``gaps``
   * - DR-3
     - Word m is written at valid cycle m and overwritten at m + 128. A read 128 words back
       is a read and a write of one address in one cycle, which the macro does not define,
       so delays of 254 to 256 samples were unreachable.
     - high
     - SRAM read distance of 1 to 127 words, registers for word delays 0 and 128, one
       realignment register for odd delays. Every setting from 0 to 256 is reachable.
     - top ``skew`` (delays 0, 1, 2, 255, 256 and others), SRAM model that reports a
       same-address access as an error
   * - DR-4
     - ``rst_core_n`` falls 200 ps after a rise while ``cfg_in_valid`` and ``cfg_in_ready`` are
       high, and the source retires a word that the engine drops. A lane whose ``rst_n``
       pipeline is deeper than the top's path to its first pair is still in reset when the
       pair arrives.
     - high
     - Ports close from flip-flops on their own clock before the logic behind them resets
       (replacing the first fix, an asynchronous gate, see R2-2). The lanes' ``rst_n`` and the
       FIFO read side are released from one pipeline stage.
     - top ``reset_core``, ``cfg_reset``, ``power_up``, lane ``reset``
   * - DR-5
     - A ``clk_half`` interval is even. The first count gave 17 cycles between the top's
       registers, but the worst case was 18 there and 22 from the equalizer's launch of
       ``eqK_corr`` to its capture of ``eqK_data``, over the limit of 20.
     - high
     - Count from the equalizer's launch edge to its capture edge, the lane takes the
       correction at the first ``clk_core`` edge, the rounding sits in the last Horner stage,
       and the lane's word register drives the port with no second register. Worst case 18
       while a rate step emits two samples; measured 20, at the limit, at rates of 0x8000
       and above, where a step emits one sample and a word fills in four steps.
     - top ``latency`` (assertion on every correction, worst alignment forced, 20 cycles
       measured), lane ``latency``
   * - DR-6
     - The top's 19,000 cells give about 2,300 um2, so 8% is about 180 um2. The SRAMs' 682
       live inputs need 60 ps each on a common tap, the 1,032 east outputs 70 ps, and scan on
       about 5,000 flops some 1,400 buffers, about 16% in all.
     - high
     - Early SRAM clock tap (35 ps, see R2-5), east output hold met inside the lane, lane
       flops matched to the top's boundary flops, chains stitched by clock branch, and a
       hold budget by cause in the specification (6.6% estimated at the top).
     - hold-buffer report by cause (``make reports``): lane 4.46% in run L6 (scan 2.24%, lane
       boundary 1.38%, domain crossing 0.79%); top open (run T7, README)
   * - DR-7
     - With one source latency for ``clk_half`` in the lane SDC, a lane whose ``clk_half``
       arrives 30 ps late is at about -18 ps of hold on core-to-half paths in flat timing,
       and the variation of the two trunks after the divider adds about 33 ps at SS. Only
       flat timing sees it, and the fix means hardening the lane again.
     - medium
     - Early and late source latency of 65 ps either way on ``clk_half`` in the lane SDC,
       derived from the 30 ps offset and 5% of two 330 ps trunks, and a check of the
       delivered offset at every lane pin and corner.
     - lane sign-off with the window passed (run L6); the offset check at the top reads 41 to
       88 ps at SS (run T7, open); flat timing of the hierarchy not yet run
   * - DR-8
     - Lane skew of 80 ps plus 10 ps between lane pins leaves the top's flops 10 ps of the
       100 ps domain. A lane tree 70 ps faster than the top's balance point fails the domain
       skew and adds hold buffers on 1,500 boundary bits.
     - medium
     - Lane skew at most 50 ps, lane insertion a target with 15 ps of tolerance at each
       corner, lane pins within 10 ps, top flops within 20 ps of the lanes' mean.
     - own clock report: lane skew 30.6 ps and insertion within 15 ps of its target at SS,
       TT and FF (run L6); top lane pins spread over 64 ps and domain skew 173 ps at SS (run
       T7, open)
   * - DR-9
     - A free-running divider without reset starts unknown in a four-state simulation, so
       ``clk_half`` has no edge and ``eqK_valid`` stays unknown. Holding it in reset instead
       stops ``clk_half``, and its domain's synchronous resets never act.
     - medium
     - The divider runs while the pin is held, so that the ``clk_half`` domain takes its reset,
       restarts in a known phase early in the hold after the release, stops, and starts on
       ``half_sync`` at least two ``clk_half`` edges before that domain leaves reset.
     - top ``half_sync``, ``power_up`` (with ``half_sync`` pulsing and held low), the four-state
       Icarus reset simulation of the sign-off scripts
   * - DR-10
     - With a skew setting of 256 a lane still holds 256 samples when the stream stops, so
       10,000 valid cycles give 1.974, and any slip lowers the count. An exact bound of 2.0
       failed a correct design.
     - medium
     - The workload runs at rate 0, and for each lane the bench counts the samples that
       belong to a window of valid words after that lane's first output, by the model's
       mapping.
     - top ``workload``, lane ``workload`` (goal ``bench_samples_per_valid_cycle`` of 2.0)
   * - R2-1
     - ``half_sync`` realigned the running divider. A realignment in traffic gives one
       ``clk_half`` cycle of 1 ns or 3 ns, which breaks every ``clk_half`` path and can lose or
       repeat a word, and the lanes left reset before the phase was known.
     - high
     - The divider starts only in the ``half_sync`` phase after a core reset, and the lanes and
       the ``clk_half`` domain wait for it. The phase never moves in traffic, and a
       disagreeing ``half_sync`` sets ``HALF_PHASE_ERROR``.
     - top ``half_sync``
   * - R2-2
     - An asynchronous gate of ``cfg_in_ready`` by ``rst_core_n`` can switch the port inside its
       550 ps budget. The source then sees ready low while the engine, still running for the
       synchronizer's cycles, takes the word, or the reverse, and the gate is an untimed path
       from a reset pin to a port.
     - high
     - Reset assertion is synchronized, the ports close from flip-flops on their own clock
       before the logic behind them resets, and the divider runs until the hold after the
       release.
     - top ``reset_core``, ``cfg_reset``, lane ``reset``
   * - R2-3
     - Shadow writes travel on the register bus pipeline while the swap marker rides on the
       next pair. A ``SWAP`` right after a shadow write can tag a pair that reaches a lane's
       filter before the write does, and a shadow write taken while the swap is pending lands
       before the swap in some lanes and after it in others.
     - high
     - The marker is sent only after the last shadow write has reached every lane. Shadow
       writes, ``PROFILE_LOAD`` and ``SWAP`` get BUSY while the swap is pending.
     - top ``swap`` (BUSY cases, a swap while ADC words stop), lane ``swap``
   * - R2-4
     - A core reset in the middle of a WRITE packet. After the release the sender goes on
       with the packet, and the engine takes its next data word as a header, so 0x10030110
       becomes a WRITE of three words to ``SKEW_DELAY_0``. The engine cannot find the packet
       boundaries again.
     - high
     - ``cfg_in_sop`` and ``cfg_out_sop`` mark the first word of a packet. After reset and
       between packets, words without sop are discarded and counted, and a sop inside a
       packet ends it with TRUNCATED.
     - top ``cfg_reset``, ``config``
   * - R2-5
     - The lane flops span 45 ps either side of the lanes' mean, so SRAM clock pins 60 ps
       ahead of it make the domain 105 ps against 100 ps.
     - medium
     - The tap lead counts in the skew split and is at most 35 ps (45 + 20 + 35 = 100 ps).
       The other 15 ps of the 50 ps SRAM input hold are delay cells, counted under macro pins.
     - to be covered by the routed sign-off runs (the skew and insertion check, the
       hold-buffer report by cause)
   * - R3-1
     - In shift mode ``scan_clk`` reaches the ``clk_adc`` mux, 340 um north of its port, on a
       wire of its own, and the ``clk_core`` flops through the trunk. The ingest's
       ``clk_adc`` flops clock 140 to 210 ps before its ``clk_core`` flops, and the placement
       estimate puts the lone wire at twice its extracted capacitance, so hold repair before
       routing sees only part of the gap (run T13: shift hold -38.5 ps at FF).
     - high
     - The adc mux's scan input takes the ``clk_core`` trunk's root net, which carries
       ``scan_clk`` in shift, through a buffer chain up the column, and a shift session pads
       it to the ``clk_core`` flops' arrival. The mux selects it only with ``scan_mode`` at 1,
       so the function is unchanged.
     - run T14 (shift hold on global routes and at sign-off), the sign-off's equivalence
       and gate-level simulation, the scan shift check
   * - R3-2
     - An east-strip ``clk_half`` tap stands at its sinks, across its lane from its leaf. No
       layer above a lane runs east and west, so the wire goes round through a gap between
       lanes, 255 um where the estimate takes 178 um, and the tap's flops clock 62 ps later
       at FF than the balance planned (run T14's first try: shift hold -43 ps on
       ``corr_out``).
     - high
     - The tap stands west of the lanes in the gap nearest its lane pin, and its wire runs
       east through that gap.
     - run T14 (the own clock report, shift hold on global routes and at sign-off)
   * - R3-3
     - The north arm's branch is one 177 um wire. Its delay is mostly the wire's, which
       scales less from SS to FF than a buffer's, so the arm's flops run early at SS and late
       at FF against the lanes: setup from ``cfg_out_ready`` and hold from ``cfg_in_data``
       fail at once.
     - medium
     - A branch that runs far from the trunk has a buffer at least every 60 um.
     - run T14 on global routes: hold at FF in ``func`` from -6.2 to +0.5 ps, and the arm's
       flops leave the setup misses; setup from ``cfg_out_ready`` still fails, on a region-0
       flop (``signoff/pending``)
   * - R3-4
     - The ``clk_core`` lane pins split by half, lanes 0 to 3 late (run T14: 28.8 ps after
       routing). On the placement estimate of run T16's first tree: the root stood at its
       mux's height, 6 um south of the lane pins' mean (6 ps at the first branch points),
       the scan branch's buffer loaded the root net 180 um from the root beside the north
       branch point only (5 ps), and the north arm's buffer loaded the north half's first
       branch (3 ps).
     - high
     - The root stands at the lane pins' mean height like every other node; a buffer of the
       same cell, its output open, loads the root net beside the south branch point as the
       scan branch's does beside the north one; the north arm's taps hang on a leaf of their
       own beside lane 0's leaf. Hung on lane 0's leaf net itself, the arm made lane 0's pin
       17 ps late (run T16's second tree), so that was not kept.
     - run T16: the own clock report on the estimate, on global routes and after routing
   * - R3-5
     - Hold buffers on an input port's wire ahead of its first fanout delay every path from
       the port. The sessions before routing left two on ``cfg_out_ready`` (33 ps at SS);
       on run T16's global routes its hold paths kept 21 ps of slack at FF, and setup from
       it missed by 16.7 ps at SS.
     - medium
     - The first session on global routes removes the hold buffers ahead of every input
       port's first fanout; the fast-corner sessions then put back what hold needs.
     - run T16 (global routes and sign-off)
   * - R4-1
     - The kit's smallest clock gate (``ICGx1``) drives both clock pins of a skew-line SRAM,
       50 fF against its 46 fF limit: 335 ps of delay and a 709 ps edge at SS, longer than the
       500 ps high phase, and nothing in the flow resizes a clock gate. With it the top's SRAM
       taps came 190 ps after their targets (study P2), which pads cannot take back. Put into
       release 1.1's routed top by a netlist edit, it left 529 SRAM inputs missing hold at SS
       (worst -110.7 ps) and 337 at FF (-32.8 ps).
     - high
     - The wrapper takes the kit's strongest gate (``ICGx8DC``, about 62 ps and a 93 ps edge
       at SS for 50 fF), so that the tap's balance keeps the SRAM's lead.
     - run T20: the own clock report (SRAM lead), sign-off hold and electrical
   * - R4-2
     - The tap balance only prints a tap that comes after its target, and the own clock report
       bounds only the largest SRAM lead, so an SRAM clocked after its input registers passed
       both.
     - medium
     - The balance stops the stage when an SRAM tap is more than half a pad late, and the
       clock report holds the smallest SRAM lead to at least 0 ps.
     - study P2's database, on which the clock report fails (-170.6 ps); on T20 it fails at FF
       on the profile SRAM, which has no gate (-7.4 ps)
   * - R4-3
     - The saving is quoted on the sign-off workload, where a valid word comes in 62% of the
       cycles. At full traffic one cycle in eight is idle, so the gates save about 5.4 mW there
       against about 16 mW on the workload.
     - low
     - The run record and the README give both, from the breakdown's traffic column.
     - power breakdown of run T20

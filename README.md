# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_routed.png" width="120" alt="routed top level, run T7">
<img src="doc/images/pfb_lane_routed.png" width="330" alt="routed lane, run L6">

*Left, the top routed on its L (run T7, commit d31deb5): the lane column on the east edge,
lane 0 north, the spine with the skew-line SRAMs west of it, the notch at the south-west.
Right, one lane routed (run L6, commit 0f566fe), 126.6 x 85.6 um.*

## Status

The **lane is signed off**: `signoff run signoff/pfb_lane.toml` gave SIGNOFF PASS on run L6
(commit 0f566fe, views as of ed21b03), and the own checks pass on that database. The **top is
not signed off**: its first full pass (run T7, commit d31deb5) is routed to GDS and judged,
with the misses listed below and in `signoff/pending`. Records are in `runs/`, and the
sign-off command's figures in `runs/signoff.csv`.

RTL freeze: the RTL is frozen as of commit db5d534 and has not changed since. From here an
RTL change needs a reason from a report, a review finding or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L6 and T7 |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e |
| lane setup at SS (sign-off) | met | +12.6 ps func, +3,241 ps shift | L6, 0f566fe |
| lane hold at SS / TT / FF (sign-off) | met | +38.7 / +22.9 / +10.0 ps | L6 |
| top setup at SS (sign-off) | met | -432 ps func (251 endpoints), scan_out -1,258 ps | T7, d31deb5 |
| top hold at SS / TT / FF (sign-off) | met | -733 / -740 / -804 ps (ingest, behind the unbuffered clk_adc net) | T7 |
| flat hold at TT, both modes | met | lane alone +22.9 ps; whole hierarchy see `signoff/pending` | L6; T7 |
| skew within a lane | 80 ps (50 budgeted) | 30.6 ps clk_core, 3.9 ps clk_half at SS | L6, own clock report |
| lane insertion against its target | within 15 ps at each corner | met at SS, TT, FF | L6, own clock report |
| skew across a domain | 100 ps | 173 ps clk_core, 186 ps clk_half at SS | T7, own clock report |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 776, 838 and 1,107 ps at SS; 523, 565 and 1,029 ps at FF | T7, own clock report |
| top trunk to the lane pins | at most 330 ps | 449 to 513 ps at SS, lane pins spread over 64 ps (10 allowed) | T7, own clock report |
| clk_half against clk_core at the lane pins | within 30 ps | 41 to 88 ps at SS | T7, own clock report |
| SRAM clock tap lead | at most 35 ps | up to 121 ps at SS | T7, own clock report |
| hold buffers | under 8% of cell area, each level | lane 4.46% (scan 2.24%); top 9.22% (scan 5.75%) | L6, T7 |
| SLVT share of cells | at most 28% | lane 11.0%; top 16.1% | L6, T7 |
| lane outline | 3:2 at 58%, M1 to M6 | core 124.848 x 83.430 um, 57.4% placed, 62.2% routed | L6 |
| top outline | channels at most 12 um, M1 to M7 | L in 223.3 x 779.8 um, 5.1 um between lanes, 68.7% of the core with the macros | T7 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40%; top 6.73% VDD, 7.00% VSS | L6, T7 |
| DRC, LVS | clean | clean at both levels (at the top the command ran the deck on 359 of the die's 1,794 windows) | L6, T7 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20 | L6, T7 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% | L6, T7 |
| cells | lane about 26,000, top about 19,000 of its own | lane 41,501 synthesized, 44,748 routed; top 41,073 synthesized, 50,663 routed | L6, T7 |

Closed:
- The lane: every sign-off check (27 passed, the rest not applicable), and the own checks on
  its routed database: clock report, hold buffers by cause, cell mix, the lane alone in sta,
  the scan shift through both chains.
- The four-state Icarus run of the top RTL (`make xcheck`, in CI): no control output is
  unknown after reset.
- Coverage at both levels, in CI from commit 22ea13e.
- At the top, on run T7: bench, gate-level simulation, equivalence, the RTL check, mutants,
  coverage, placement, macros, grid, routing (no violation, no overflow), DRC, LVS, power
  and levels pass in the sign-off command (22 passed), and the scan shift passes through all sixteen chains (2,861
  or 2,862 flops each, lane chain and top segment, `make scan-shift-top`).

Open:
- The top's first full pass (run T7) misses most of its timing, for reasons that
  `runs/T7.rst` traces:
  - The tree builder took 8 of the 1,326 sinks of the clk_adc tree after the resizer cloned
    its root buffer, so the ingest's flops hang on one unbuffered net. That gives the clock
    slew (2.8 ns), pulse-width, hold and IR-drop misses in the ingest.
  - The trunk to the lane pins is 449 to 513 ps at SS against 330 ps, and the balance, done
    at WC on estimated wires, does not hold on the extracted ones (lane pins spread over
    64 ps, domain skew 173 ps, SRAM lead up to 121 ps).
  - Hold was repaired with FF alone, which does not see setup at SS: -432 ps in the DFT and
    the ingest. With both corners loaded, the generated clk_half mixes the corners' latency
    and hold repair chases misses that do not exist (run T6).
  - Hold buffers are 9.22% of the top's cell area against 8%, 5.75% of it on scan paths.
  - The configuration now lists the crossings and the lockup latches, and the functional SDC
    bounds the lockup latches' paths. Run T7 failed structure, crossings and constrained on
    these, and `signoff run --only structure,crossings,constrained` passes on the same
    database with the fixes.
  - Flat timing of the whole hierarchy at SS reads setup -1,233.7 ps and hold -733.2 ps in
    `func`, and finds 2,843 loaded drivers without parasitics in its flat read, which it
    fails on as well (`signoff/pending`).
- The lane's clk_half reaches its flops 20 to 27 ps after clk_core, because the lane's
  balance counted the SDC's driving cell at the clock port. The lane's own timing covers it,
  and the top balances each clock to its own figure.
- `make signoff` and `make handoff` exist but have not run from a clean checkout in one go.
  This session ran their stages one by one.
- The lane is 1.5 times the planned 26,000 cells, since the Farrow's twelve Horner
  multipliers hold about 72% of it (`runs/L1.rst`). The locked limits plan 52,000 cells a
  lane and 38,000 at the top, twice the requirements' estimates; this stands in
  `signoff/pending`.
- One top mutant survives: the write-hold age flag of the ingest FIFO (`pfb_ingest.sv`, line
  75). Reasoning about the RTL, and about 5,000 simulated reset sequences at 875 MHz and
  1.0 GHz, found no sequence that lets it act, so no test makes it visible at the ports; this
  rests partly on simulation.
- The correction latency meets its bound of 20 cycles with no margin at rates of 0x8000 and
  above.
- CI took 25 minutes on commit 9279530, above the 20 that it aims at.

## Using it

The project needs the machine's installed tools: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs: model self-test, case regeneration, bench, coverage and mutants at both levels, the lane flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check (and that check failing on a bad setting), the four-state run (and that run failing on a bad RTL copy) |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-final`, `make lane-abstract` | the lane to GDS, and its views for the top (LEF, Liberty per corner, mean insertion per clock) |
| `make top-place`, `make top-final` | the top through placement, and to GDS, on the lane's views |
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on each, and the own checks; it takes hours |
| `make own-checks` | clock report, hold buffers by cause, cell mix, flat timing in sta, four-state run, scan shift through every chain |
| `make own-checks-bad` | each own check on a bad input, where it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |

The sign-off command `signoff` is the project's sign-off; only its SIGNOFF PASS signs a level
off. The own checks cover what it does not measure, and none of them repeats one of its checks.

`build/` holds every product and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact Python model and the case generators |
| `rtl/` | `common/` wrappers, `lane/`, `top/`; `macros/` holds the SRAM simulation models |
| `tb/`, `tests/cases/` | the two benches and their generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, and the pieces common to both levels (`flow/common`) |
| `signoff/` | sign-off configurations (the `*.limits.toml` files are the specification's limits) |
| `scripts/` | own checks |
| `runs/` | run table and records |

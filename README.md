# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_place.png" width="180" alt="placed top level, run T4">
<img src="doc/images/pfb_lane_place.png" width="300" alt="placed lane, run L3">

*Left, the top placed on its L (run T4, commit 97cab12): the lane column on the east edge, lane 0
north, the spine with the skew-line SRAMs west of it, the notch at the south-west. Right, one
lane placed (run L3, commit 25b2378), 124.8 x 83.4 um.*

## Status

The design is **not signed off**. RTL, benches, constraints and the flow through placement exist
at both levels. Clock trees, routing, GDS and the full sign-off run have not been made. The
figures below come from the sign-off command's bench and mutant checks on commit 97cab12 and
from the flow runs named in the table (records in `runs/`).

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | bench, 97cab12 |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 97cab12 |
| lane setup at SS after placement | WNS at least -50 ps | +30.0 ps | L3, 25b2378 |
| top setup at SS after placement | met | -124.8 ps (open) | T4, 97cab12 |
| lane cells | about 26,000 | 41,501 synthesized, 40,252 placed at TAPS 3 | L3, 25b2378 |
| top cells of its own | about 19,000 | 42,084 synthesized, 45,826 placed | T4, 97cab12 |
| lane outline | 3:2 at 58% | 124.848 x 83.430 um core, 57.4% placed | L3, 25b2378 |
| top outline | L, channels at most 12 um | 224.2 x 779.8 um box, 5.1 um between lanes | T4, 97cab12 |
| SLVT share of cells | at most 28% | lane 12.0%, top 19.7% | L3, T4 |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | mutants, 97cab12 |
| hold at SS, TT, FF; hold buffers under 8% per level | met | not measured, no clock tree yet | |
| skew 80 ps in a lane, 100 ps per domain, insertion | met | not measured | |
| static IR drop, 3% per rail | met | not measured | |
| DRC, LVS | clean | not run | |

Closed: the specification, interface and design review documents; the bit-exact model; the RTL
of both levels at full size; both self-checking benches, which pass every run in the sign-off
command's bench check; the lane's placement timing at SS; the floorplan and scan targets of the
placed lane (`make floorplan-check`).

Open:
- Top setup at placement, -124.8 ps: the reset register's fanout along the column and the DFT's
  input registers drawn toward the lanes (`runs/T4.rst`).
- One top mutant survives: the write-hold age flag of the ingest FIFO (`pfb_ingest.sv`, line 75).
  It can only release the hold earlier than the read side reports idle. Reasoning about the
  RTL, and about 5,000 simulated reset sequences at 875 MHz and 1.0 GHz, found no sequence that
  lets it act, so no test makes it visible at the ports; this rests partly on simulation.
- The lane is 1.5 times the planned cell count: the Farrow's twelve Horner multipliers hold
  about 72% of it (`runs/L1.rst`). The locked limits plan 52,000 cells a lane and 38,000 at the
  top, twice the requirements' estimates; this stands in `signoff/pending`.
- The correction latency meets its bound of 20 cycles with no margin at rates of 0x8000 and
  above.
- The top's sixteen scan chains are not stitched yet, and the check of the placed top against
  its floorplan and scan targets is not written (CI does not place the top).
- Clock trees, routing, GDS and the full sign-off run at both levels; the own checks of flat
  timing, skew and insertion, hold buffers by cause, SLVT share, the `clk_half` offset at the
  lane pins, the four-state run and the scan shift simulation; coverage and gate-level
  simulation in CI.
- CI took 26 minutes on commit 97cab12 (beside a flow run), above the 20 that it aims at: the
  top's mutants (about 9 minutes) and the lane's global placement (10 to 16 minutes) take most
  of it.

## Using it

The project needs the machine's installed tools: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs: model self-test, case regeneration, benches and mutants at both levels, the lane flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check (and that check failing on a bad setting) |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-place`, `make lane-abstract` | the lane through placement, and its views for the top |
| `make top-place` | the top through placement, on the lane's views |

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

# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_lane_place.png" width="420" alt="placed lane, run L2">

*The lane partition placed at TAPS 3 (run L2, commit 65a957e): 124.8 x 83.4 um, west pins toward
the spine, east pins toward the equalizers.*

## Status

The design is **not signed off**. RTL, benches, constraints and the flow through placement exist
at both levels; clock trees, routing, GDS and the sign-off run have not been made yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, samples per valid cycle per lane | 2.0 | 2.0 (top and lane benches) | signoff bench, 959e56c |
| correction latency, core cycles at the ports | at most 20 | 20 (rate 0xFFFF), 18 at rate 0 | top bench `latency`, 959e56c |
| lane setup at SS after placement | WNS of at least -50 ps | +29.7 ps | L2, 65a957e |
| top setup at SS after placement | met | -203.5 ps on the planned outline, fixed in RTL since | T1, 781cec7 |
| lane cells | about 26,000 | 40,068 placed (41,501 synthesized) at TAPS 3 | L2, 65a957e |
| lane outline | 3:2 at 58% | 124.848 x 83.430 um at 56.9% | L2, 65a957e |
| SLVT share of cells | at most 28% | lane 12.1% | L2, 65a957e |
| mutants caught | 26 of 30, 14 of 20 control | lane passes, top passes (survivors listed below) | signoff mutants |
| hold at SS, TT, FF; hold buffers under 8% | met | not yet measured (no clock tree) | |
| skew 80 ps in a lane, 100 ps per domain; insertion | met | not yet measured | |
| static IR drop 3% per rail | met | not yet measured | |
| DRC, LVS | clean | not yet run | |

What is closed: the specification, interface and design review documents; the bit-exact model;
the RTL of both levels; both self-checking benches, which pass every run in the sign-off
command's bench check; the lane's placement timing at SS.
What is open: clock trees, routing, GDS and the full sign-off at both levels, the own checks of
flat timing, skew, hold buffers by cause, SLVT, the `clk_half` offset, the four-state run and the
scan shift simulation, and coverage and gate-level simulation in CI.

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
| `flow/` | ORFS configuration and hooks by level, and the shared pieces |
| `signoff/` | sign-off configurations (the `*.limits.toml` files are the specification's limits) |
| `scripts/` | own checks |
| `runs/` | run table and records |

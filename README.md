# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_routed.png" width="120" alt="routed top level, run T15">
<img src="doc/images/pfb_lane_routed.png" width="330" alt="routed lane, run L6">

*Left, the top routed on its L (run T15, release 1.0), drawn as cell outlines with its clock
trunks over them: clk_core red, clk_half blue, clk_adc yellow. The lane column stands on the
east edge, lane 0 north, the spine with the skew-line SRAMs west of it, the notch at the
south-west. The trunks' branch points stand at the clock entry west of the SRAM column, and
the clk_half leaves cross the lanes to the east strip. Right, one lane routed (run L6, commit
0f566fe; runs L7 and L8 rebuilt it identically), 126.6 x 85.6 um.*

## Status

**Release 1.0 is commit a86d609.** One `make signoff` and one `make handoff` ran on a fresh
clone of it with `build/` on an empty folder (runs L8 and T15, `runs/T15.rst`), and the
figures below come from that run unless a row names another. `signoff run --release` passes
the lane (28 passed) and refuses the top on slack and electrical, as `signoff/pending` lists;
its levels and record items failed too, because the lane's release run had been written to
another folder (`runs/T15.rst`).

The **lane is signed off**: SIGNOFF PASS on run L8 (27 passed), whose routed netlist and DEF
are byte for byte those of runs L6 and L7.

The **top is not signed off**. Run T15 gave SIGNOFF OPEN: 27 checks passed, and slack and
electrical failed, each only on its pending row:
- setup in `func` at SS, -14.9 ps on 22 endpoints from `cfg_out_ready`;
- hold at FF, -9.9 ps in `func` (5 endpoints) and in shift (7), on one scan path inside
  `u_skew1`; shift hold is met at SS and TT, where run T13 missed by 38.5 ps at FF;
- slew over 320 ps on 73 pins at SS, the worst 439 ps on a bus buffer to a lane pin.

Flat timing of the whole hierarchy gives the same figures, and hold at TT, which the
specification requires flat, passes in both modes (+2.8 ps).

After the release, commit fde282a changes the top's clock structure and repair (run T14,
`runs/T14.rst`, design review R3-1 to R3-3): the adc mux takes `scan_clk` from the
clk_core trunk, the east-strip clk_half taps stand in the lane gaps, far branches have a
buffer every 60 um, and repair sessions run again on global-route parasitics. Routed from
the same placement as T15, T14's partial sign-off run (slack, electrical, clocks, IR) at
fde282a passes electrical (no pin over 320 ps at any corner) and clocks, and leaves setup at
SS at -17.8 ps on 18 endpoints from `cfg_in_data`, hold at FF at -1.1 ps in `func` (1
endpoint) and -2.1 ps in shift (3). The `pfb_top:electrical` row is removed, and the
pending rows give T14's figures beside T15's. But T14 split the clk_core lane pins by half
(28.8 ps, the south half about 20 ps early; T15 13.7 ps), and flat timing, which sees the
lane pins, finds setup -51.6 ps at SS on a path into lane 7. T14 is no release: it has not
run the full sign-off or from a clean checkout.

Run T16 (`runs/T16.rst`, design review R3-4 and R3-5) found and removed the cause of that
split before routing: the trunk's root stood 6 um south of the lane pins' mean height, and
the scan branch's buffer and the north arm's buffer loaded only the north half. With the
root at the mean height, a balance load beside the south branch point and the north arm on a
leaf of its own (commit cb18dd3), the clk_core lane pins stand within 2.7 ps at SS on the
global routes (clk_half 9.8 ps). The same commit removes, in the first session on global
routes, the hold buffers left on input ports' wires ahead of their first fanout: two on
`cfg_out_ready` had cost its setup paths 33 ps at SS while their hold kept 21 ps at FF. On
the repaired global routes the flow's own timer then gives setup -2.2 ps at SS on four
endpoints from `cfg_out_ready`, hold at least +4.9 ps at FF in both modes and no pin over
320 ps of slew. These are not sign-off figures: T16's detailed routing (17,985 violations
after its first pass of 38 min, 3,018 after the next of 48 min) had not finished when the
session landed, so T16 has no routed
database, sign-off run or own clock report. The lane was rebuilt for it in an empty build
folder and passes sign-off again (run L9, 27 passed).

RTL freeze: the RTL is frozen as of commit db5d534 and has not changed since.

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L8 and T15 |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e; sign-off bench T15: 20 |
| lane setup at SS (sign-off) | met | +12.6 ps func, +3,241 ps shift | L6; L8 identical |
| lane hold at SS / TT / FF (sign-off) | met | +38.7 / +22.9 / +10.0 ps | L6; L8 identical |
| top setup, every corner and mode (sign-off) | met | -14.9 ps in func at SS on 22 endpoints from `cfg_out_ready`; met elsewhere | T15, a86d609 |
| top hold at SS / TT / FF, func (sign-off) | met | +21.4 / +2.8 / -9.9 ps (5 endpoints, a scan path in `u_skew1`) | T15 |
| top hold at SS / TT / FF, shift (sign-off) | met | +21.4 / +2.8 / -9.9 ps (7 endpoints, the same path; T13: -38.5 ps at FF on 151) | T15 |
| flat hold at TT, both modes | met | +2.8 ps in func and in shift | T15 with L8 in every lane, `make flat-timing` |
| skew within a lane | 80 ps (50 budgeted) | 30.6 ps clk_core, 3.9 ps clk_half at SS | L6, own clock report |
| skew across a domain | 100 ps | 78.4 ps clk_core, 76.4 ps clk_half, 58.5 ps clk_adc at SS | T15, own clock report (SPEF) |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 537.8, 556.2 and 230.2 ps at SS | T15, own clock report |
| top trunk to the lane pins | at most 330 ps, pins within 10 ps | 304.2 to 318.0 ps at SS; clk_core pins within 13.7 ps (SS), 12.1 (TT), 11.0 (FF); clk_half pins within 14.3 / 12.8 / 11.8 ps | T15, own clock report |
| clk_half against clk_core at the lane pins | within 30 ps | -7.2 to +5.7 ps at SS | T15, own clock report |
| top flops against the lanes' mean arrival | within 20 ps | -26.7 to +51.7 ps clk_core, -31.0 to +45.4 ps clk_half at SS | T15, own clock report |
| SRAM clock tap lead | at most 35 ps | 24.5 to 53.9 ps at SS, the profile SRAM the largest | T15, own clock report |
| hold buffers | under 8% of cell area, each level | lane 4.46% (scan 2.24%); top 5.01% (scan 3.32%, 142 placed by the shift repair) | L8, T15 |
| SLVT share of cells | at most 28% | lane 11.0%; top 17.2% | L8, T15 |
| lane outline | 3:2 at 58%, M1 to M6, frozen 10,850 um2 at most | die 126.576 x 85.590 um (10,833.6 um2) | L8 |
| top outline | channels at most 12 um, M1 to M7, frozen 174,200 um2 at most | L in 223.344 x 779.760 um (174,155 um2), 4.3 um between lanes | T15 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40%; top 0.53% on each rail (3.71 mV, in lane 7) | L6; T15 |
| DRC, LVS | clean | clean at both levels (at the top the command runs the deck on a sample of the die's windows) | L8, T15 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20, the survivor proven equivalent under the specification's clocks (`formal/`) | L8, T15; proof on 31618c9 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% | L8, T15 |
| scan shift through every chain | every chain | lane 2 of 2; top 16 of 16 (T11: chain 0 failed on a lockup latch that opened on its flop's capture edge) | L8, T15, `make scan-shift-top` |
| cells | plan: lane about 41,500, top about 41,000 of its own | lane 41,501 synthesized, 44,748 routed; top 41,073 synthesized, 48,166 routed | L8, T15 |
| CI | about 20 minutes | 700 s with the package install, from an empty HOME | CI of a86d609 |

Closed:
- The lane: every sign-off check (run L8, 27 passed; `--release` passes), and the own checks
  on its routed database: clock report, hold buffers by cause, cell mix, flat timing of the
  lane alone, the scan shift through both chains.
- At the top, on run T15, the sign-off command passes placement, size, design, structure,
  bench, parasitics, corners, coverage, macros, equiv, gatesim, grid, IR drop, power, clocks,
  crossings, exceptions, constrained, sdc, LVS, DRC, routing, mutants, rtl, levels, lock and
  the outline goals.
- Own checks on T15: hold buffers 5.01% by cause, cell mix, four-state run, exception proof,
  flat hold at TT in both modes, the scan shift (above). The top's clock report and flat
  timing fail on the figures in `signoff/pending`.
- `make handoff` from the clean checkout ended with status 0: 24 files for both levels (GDS,
  LEF, Liberty at SS, TT and FF, both netlists, SPEF at each corner, SDC of each mode) with
  `MANIFEST.txt` (`runs/T15.rst`). It first wrote the lane's views again, which rebuilt the
  top from synthesis; the rebuilt netlist and database are byte for byte T15's, and commit
  eaa592a keeps unchanged views with their dates.
- The ingest's surviving mutant is proven equivalent under the specification's clock ratio
  and reset lengths (`make ingest-proof`).

Open (`signoff/pending`; the top is not signed off):
- In release 1.0 (T15): setup from `cfg_out_ready`, hold on the `u_skew1` scan path, and
  slew on 73 pins, as above. On commit fde282a (run T14) the slew misses are gone and hold
  misses by 1 to 2 ps on 4 endpoints, and setup from the configuration ports (-17.8 ps) is
  the one class that the repair traded between corners and modes. Run T16 traced the
  `cfg_out_ready` part to hold buffers on the port's wire that earlier sessions had left and
  no later one removed; with them removed on the global routes setup is -2.2 ps there, but
  this is not yet measured after routing. Hold at FF keeps only 4.9 ps on those global
  routes, where T14 lost 7 to 8 ps of it to routing.
- Own clock targets: lane pins within 13.7 / 14.3 ps (10 allowed), top flops up to 51.7 ps
  off the lanes' mean (20 allowed), the profile SRAM's lead 53.9 ps (35 allowed), on T15.
  On T16's global routes the lane pins stand within 2.7 ps (clk_core) and 9.8 ps (clk_half)
  at SS, but the big region taps' trees come out 8 to 12 ps after the lanes' mean there,
  later than the tree stage's estimate, where no pad can take them back.
- No ECO stage on the routed top: in run T10 the detailed router routed every net again on
  top of the kept wires, so the stage was taken out. The sign-off command's notes now
  describe an ECO route that worked (the wires of nets without pin access destroyed and
  routed again); it has not been tried here.
- Run T16's detailed routing was cut by the landing; its cause of slow convergence, if
  any, was not looked at.
- The sign-off command's first lane run in T16 failed the mutants item with "Text file busy"
  when starting a bench script it had just written; run again it passed. A fault of the
  command, seen once; nothing works round it.
- The hand-off SDC files source the sign-off install's `sdc.tcl`, which sets the port
  budgets against the layout's mean clock arrival; no resolved standalone SDC is written.
- The lane's clk_half reaches its flops 20 to 27 ps after clk_core (tree-stage wire
  estimates, run L7); the lane's own timing covers it.
- The correction latency meets its bound of 20 cycles with no margin at rates of 0x8000 and
  above.

## Using it

The project needs the machine's installed tools: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs: model self-test, case regeneration, bench, coverage and mutants at both levels, the lane flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check (and that check failing on a bad setting), the four-state run (and that run failing on a bad RTL copy) |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-final`, `make lane-abstract` | the lane to GDS, and its views for the top (LEF, Liberty per corner, mean insertion per clock) |
| `make top-place`, `make top-grt`, `make top-final` | the top through placement, through its repaired global routes, and to GDS, on the lane's views |
| `make top-judge JUDGE_ODB=5_1_grt.odb` | the flow's own timer at SS, TT and FF in both modes on a stage's database: worst slacks, slew, lane-pin and tap arrivals (a judge before routing, not a sign-off figure) |
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on each, and the own checks; it takes hours |
| `make own-checks` | clock report, hold buffers by cause, cell mix, flat timing in sta, four-state run, exception proof, scan shift through every chain |
| `make ingest-proof`, `make ingest-proof-bad` | the formal proof that the ingest's surviving mutant is equivalent under the specification's clocks and resets (about 20 minutes), and its runs that must find a counterexample |
| `make own-checks-bad` | each own check on a bad input, where it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC of both levels in `build/handoff`, with `MANIFEST.txt` |

The sign-off command `signoff` is the project's sign-off; only its SIGNOFF PASS signs a level
off. The own checks cover what it does not measure, and none of them repeats one of its checks.

`build/` holds every product and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact Python model and the case generators |
| `rtl/` | `common/` wrappers, `lane/`, `top/`; `macros/` holds the SRAM simulation models |
| `tb/`, `tests/cases/` | the two benches and their generated cases |
| `formal/` | the ingest write-hold proof |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, and the pieces common to both levels (`flow/common`) |
| `signoff/` | sign-off configurations (the `*.limits.toml` files are the specification's limits) |
| `scripts/` | own checks |
| `runs/` | run table and records |

# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_T22_routed.png" width="120" alt="routed top level, run T22">
<img src="doc/images/pfb_lane_routed.png" width="330" alt="routed lane, run L6">

*Left, the top routed on its L (run T22, built from a497b79 to 832dce2), drawn as cell outlines
with its clock trunks over them: clk_core red, clk_half blue, clk_adc yellow. The lane column
stands on the east edge,
lane 0 north, the spine with the skew-line SRAMs west of it, the notch at the south-west.
The trunks' branch points stand in the spine at the lane pins' heights, and the clk_half
leaves cross the lanes to the east strip. Right, one lane routed (run L6, commit 0f566fe;
runs L7 to L11 rebuilt it identically), 126.6 x 85.6 um.*

## Status

**Release 1.3 (flow clean-ups) is commit df2db5c: both levels pass the sign-off command with
`--release`** (`SIGNOFF PASS pfb_lane: 27 passed`, `SIGNOFF PASS pfb_top: 29 passed`, the
record item comparing every figure with `runs/signoff.csv`), from `make signoff
SIGNOFF_RECORD=--release` on the clone that built runs L15 and T22, moved to df2db5c once its
build was done; that `make` rebuilt no stage and ended with status 2, from the top's own
clock report alone (`signoff/pending`). That clone started empty and moved forward while it
built, from 7079099 to 832dce2, each stage reading one commit's files (`runs/T22.rst`).
`make handoff` has not been run on release 1.3. On T22 every own check passes but the top's
own clock targets: the flat timing now meets setup at SS (+10.3 ps, T21 -2.0 ps), and hold at
FF has 2.3 ps (T21 1.2 ps). The figures below are T22's and L15's unless a row names another
run; T22 gave 269.63 mW at the top and L15 23.500 mW at the lane.

**Release 1.2 (power recovery) is commit 6a34be4: both levels pass the sign-off command with
`--release`** (`SIGNOFF PASS pfb_lane: 27 passed`, `SIGNOFF PASS pfb_top: 29 passed`, the
record item comparing every figure with `runs/signoff.csv`), from `make signoff
SIGNOFF_RECORD=--release` on a clean clone moved to 6a34be4 once its build was done; that
`make` rebuilt no stage, and it ended with status 2 because two own checks miss (below).
`make handoff` on the same build ended without error, and its check timed all twelve level,
mode and corner cases from the hand-off alone against the project's own timing (top FF: hold
1.696 ps in func and 1.237 ps in shift, as the reference).
Lane run L14 and top run T21 were built from an empty `build/` folder on a clean clone of 17cd7f5; `signoff run
--record` on that build gave `SIGNOFF PASS pfb_lane` (26 passed) at 23.500 mW (target 24.5,
release 1.1 27.216) and `SIGNOFF PASS pfb_top` (28 passed) at 269.64 mW (target 287.8,
release 1.1 319.77), and commit 6a34be4 records those figures in `runs/signoff.csv`
(`runs/T21.rst`). Against run T20 the top's tap trees take `BUFx6f`/`BUFx12f`, taps of
under four sinks stand at their sinks with a feed buffer at the trunk, and the fast-corner
hold repair after global routing keeps off nets with under 160 ps of setup slack at SS
(`runs/S1.rst`): setup at SS went from -119.45 ps to met, output setup from -23.5 to +110.4 ps,
and the worst clock edge at TT from 83.5 to 52.8 ps. Two own checks miss on T21: flat setup at
SS in func by 2.0 ps at one endpoint, and the top's own clock targets (`signoff/pending`).

**Release 1.1 is commit 4960778: both levels passed the sign-off command with `--release`**
(run T19 with lane run L11, `runs/T19.rst`). `signoff run --release` gave `SIGNOFF PASS
pfb_lane: 28 passed` and `SIGNOFF PASS pfb_top: 30 passed`, from `make signoff
SIGNOFF_RECORD=--release` on a checkout of 4960778. The build below it ran from an empty
`build/` folder on a clean checkout of 435b22a. Commit 4960778 changes none of the stages'
inputs, and in the flow's make files only when a GDS is merged again, so `make signoff` at
4960778 rebuilt no stage and merged the top's GDS once more. `make handoff` on the same build
ended with status 0, and its check timed all twelve level, mode and corner cases from the hand-off alone within
0.001 ps of the project's own timing. Every sign-off figure is the one that runs T17 and T18
gave, since detailed routing repeated their counts pass for pass and the ECO stage again
found nothing to mend.

**The top is not signed off against its own clock targets.** The own clock report misses
two of them (`signoff/pending`, `top_clock_tree`), and four attempts (T14, T15, T16/T17, and
T21's trees) have not met them. The domain skews that the specification requires pass.

Hold at FF has 2.3 ps to spare beyond the 10 ps hold uncertainty (T22, shift mode, an ingest
path; 2.4 ps in func on a DFT register into a skew-line register; T21: 1.2 and 1.7 ps).

RTL freeze: the RTL was frozen at commit db5d534. Since then only the skew-line SRAM's wrapper
has changed (commits 6b581a8 and 24fb645: its clock gate); both benches pass unchanged on it.

## Releases

| release | commit | runs | state |
|---|---|---|---|
| 1.0 | a86d609 | L8, T15 | lane signed off; top SIGNOFF OPEN on setup (-14.9 ps at SS), hold (-9.9 ps at FF), slew (73 pins) and its own clock targets |
| 1.1 | 4960778 | L11, T19 | both levels SIGNOFF PASS with `--release`; top open against two of its own clock targets |
| 1.3 | df2db5c | L15, T22 (built from 7079099 to 832dce2) | both levels SIGNOFF PASS with `--release`; lane 23.500 mW, top 269.63 mW; own flat timing met; top open against two of its own clock targets; hand-off not run |
| 1.2 | 6a34be4 | L14, T21 (built at 17cd7f5) | both levels SIGNOFF PASS with `--release`; lane 23.500 mW, top 269.64 mW on the sign-off workload; top open against two of its own clock targets and its flat setup at SS (-2.0 ps) |

From 1.0 to 1.1, each change with its run record:
- the scan clock into the `clk_adc` tree from the `clk_core` trunk, east-strip `clk_half`
  taps in the lane gaps, a buffer every 60 um on far branches, and repair on global routes
  (`runs/T14.rst`);
- the trunk's halves matched, the north arm on a leaf of its own, port hold buffers removed
  on global routes (`runs/T16.rst`);
- the top routed from those global routes, setup met at SS and hold at FF (`runs/T17.rst`);
- the ECO stage on the routed database, with its route step (`runs/T17.rst`,
  `runs/eco_route.rst`);
- a clean checkout rebuilding the same databases (`runs/T18.rst`);
- the hand-off's resolved SDC for each mode and corner, its check, and the Liberty corners in
  the manifest (`runs/T19.rst`).
- the GDS merged only when its inputs change, so a later `make` pass no longer rewrites a
  GDS that the sign-off judged (`runs/T19.rst`).

From 1.1 to 1.2, each change with its run record:
- the power breakdown by group (`make power-breakdown-lane`, `-top`; `runs/T20.rst`);
- clock trees from `BUFx4f`/`BUFx6f` in clusters of up to 24 sinks (`runs/P1.rst`,
  `runs/L12.rst`, `runs/L13.rst`);
- a clock gate (`ICGx8DC`) in each skew-line SRAM's wrapper, open on a valid word and in reset
  (`runs/P2.rst`, design review R4-1 to R4-3);
- the top's tap trees from `BUFx6f`/`BUFx12f`, small taps at their sinks with a feed buffer,
  and hold repair after global routing kept off setup-critical nets (`runs/S1.rst`,
  `runs/T21.rst`).

From 1.2 to 1.3 (`runs/T22.rst`): port hold buffers stripped along whole chains after global
routing, hold at held endpoints repaired with plain buffers, the flow's dont-use list in its
own repair and ECO sessions, root pads from a step measured in place, `repair_design`'s
command from the flow's `repair_design_helper`, one procedure for the held nets, and the detailed router's
violations after every pass with `make drt-passes-top`.

Power on the sign-off workload at TT, before and after, by group: `runs/T20.rst` (release 1.1
against T20, every group) and `runs/T21.rst` (the groups that moved in T21: the top's
`clk_core` taps 10.03 mW in release 1.1, 4.29 in T20, 5.96 in T21; total 319.77, 267.76 and
269.64 mW; 297.7 mW at full traffic on T21).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L15 and T22 |
| lane power on the sign-off workload, TT | at most 24.5 mW | 23.500 mW (release 1.1: 27.216) | L15 (as L13 and L14), sign-off |
| top power on the sign-off workload, TT | at most 287.8 mW | 269.63 mW (release 1.1: 319.77; T21 269.64) | T22, sign-off |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e; sign-off bench T22: 20 |
| lane setup at SS (sign-off) | met | +20.1 ps | L15 (as L13) |
| lane hold, worst corner (sign-off) | met | +12.0 ps at FF | L15 (as L13) |
| top setup, every corner and mode (sign-off) | met | 0.0 ps at every corner, from paths into scan lockup latches that borrow time; output setup at SS +101.1 ps; flat timing met at every corner and mode, at SS in func +10.3 ps without borrowing at `u_config/cfg_out_data[28]` (T21: -2.0 ps, a miss) | T22 (sign-off and `make flat-timing`) |
| top hold at SS / TT / FF, func (sign-off) | met | +24.5 / +14.4 / +2.4 ps | T22 |
| top hold at SS / TT / FF, shift (sign-off) | met | +25.8 / +14.4 / +2.3 ps (T15: -9.9 ps at FF) | T22 |
| flat hold at TT, both modes | met | +12.7 ps in func, +14.4 ps in shift (flat hold at FF +2.4 / +2.3 ps) | T22 with L15 in every lane, `make flat-timing` |
| skew within a lane | 80 ps (50 budgeted) | 30.6 ps clk_core, 3.9 ps clk_half at SS | L6, own clock report |
| skew across a domain | 100 ps | 71.9 ps clk_core, 88.9 ps clk_half at SS | T22, own clock report (SPEF) |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 516.2, 555.4 and 218.5 ps at SS | T22, own clock report |
| top trunk to the lane pins | at most 330 ps, pins within 10 ps | 294.2 to 300.2 ps at SS (clk_core); clk_core pins within 6.0 ps (SS), 5.6 (TT), 5.3 (FF); clk_half pins within 10.7 (a miss) / 9.6 / 9.1 ps | T22, own clock report |
| clk_half against clk_core at the lane pins | within 30 ps | +6.1 to +12.5 ps at SS | T22, own clock report |
| top flops against the lanes' mean arrival | within 20 ps | -20.5 to +51.4 ps clk_core, -43.8 to +45.1 ps clk_half at SS, the latest of each a scan lockup latch (a miss) | T22, own clock report |
| SRAM clock tap lead | at most 35 ps, and no SRAM after its registers | 22.0 to 31.8 ps at SS, 17.3 to 28.4 ps at FF | T22, own clock report |
| hold buffers | under 8% of cell area, each level | lane 4.62%; top 4.68% (scan 3.31%) | L15, T22 |
| SLVT share of cells | at most 28% | lane 10.9%; top 14.7% | L15, T22 |
| lane outline | 3:2 at 58%, M1 to M6, frozen 10,850 um2 at most | die 126.576 x 85.590 um (10,833.6 um2) | L8 |
| top outline | channels at most 12 um, M1 to M7, frozen 174,200 um2 at most | L in 223.344 x 779.760 um (174,155 um2), 4.3 um between lanes | T19 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40% (L11); top 0.458% on each rail (3.21 mV) | L11; T22 |
| DRC, LVS | clean | clean at both levels | L15, T22 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20, the survivor proven equivalent under the specification's clocks (`formal/`) | L8, T19; proof on 31618c9 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% (the RTL is unchanged since; the item passes on T19) | L8, T15; T19 |
| scan shift through every chain | every chain | lane 2 of 2; top 16 of 16 (T11: chain 0 failed on a lockup latch that opened on its flop's capture edge) | L15, T22, `make scan-shift-top` |
| cells | plan: lane about 41,500, top about 41,000 of its own | lane 41,501 synthesized, 44,748 routed; top 41,885 synthesized (T21 and T22; 41,073 in T18), 48,443 placed standard cells routed (T18) | L8, T18, T21 |
| CI | about 20 minutes | 938 s with the package install, from an empty HOME | CI of f258125 |

Closed:
- The own flat timing passes at every corner in both modes on T22: setup at SS in func
  +10.3 ps without time borrowing (T21: -2.0 ps at `u_config/cfg_out_data[27]`), hold at FF
  +2.4 ps (func) and +2.3 ps (shift). The cause of T21's miss was a hold buffer left on
  `cfg_out_ready`'s wire: the strip of port hold buffers after global routing stopped after
  the first buffer of a chain. It now follows the chain, and a hold miss left on held nets is
  repaired at its register pin with plain buffers (`runs/T22.rst`).
- The flow clean-ups: the root pads' first step is measured in place from the pad cell (15.7
  and 15.8 ps at SS, not an assumed 25); `repair_design`'s command comes from the flow's
  `repair_design_helper` with the wire limit added; one procedure holds the setup-critical nets around each
  hold repair; the last ECO checks write no unread list; the flow's own repair and ECO
  sessions set the flow's dont-use list, its hold cells excepted (T22's top: no `NAND2x1p5`,
  no scan flop resized; commits 7079099 to 832dce2, `runs/T22.rst`).
- The top's detailed routing read pass by pass (`make drt-passes-top` on T22): 34 min 10 s, of
  which passes 0 and 1 take 20 min 44 s; each tenth of a pass takes 1 to 2.6 min, and the
  violations of passes 1 and 2 stand in the spine beside lanes 2 to 4, densest among the
  commutator's cells, the top-level buffers and the skew lines. No cause in the design or the
  flow stands out; the 1 h 49 min of T17 and T18 was the machine's load (`runs/T19.rst`).
- Power recovery at both levels on the sign-off workload: lane 23.500 mW (target 24.5,
  release 1.1 27.216), top 269.64 mW (target 287.8, release 1.1 319.77), with `SIGNOFF PASS`
  at both levels on T21 and L14 (`--record`, commit 6a34be4), hold buffers 4.62% and 4.69%,
  SLVT 10.9% and 14.8%, throughput 2.0 and correction latency 20 (`runs/T21.rst`). The
  causes and their fixes: the tree builder's own choice of `BUFx24` at every level
  (`runs/P1.rst`), the skew-line SRAMs clocked on every cycle (`runs/P2.rst`), then on the top
  the weak tap trees, long single-sink tap wires and hold cells on setup-critical nets that
  T20 showed (`runs/T20.rst`, `runs/S1.rst`).
- The skew-line SRAMs' clock gates (commit 24fb645) were reviewed before the build (design
  review R4-1 to R4-3): the gated and ungated lines ran side by side in Icarus, three seeds of
  200,000 cycles, without a mismatch; the first gate (`ICGx1`) was too weak for the SRAM's
  50 fF and was replaced by `ICGx8DC` (`runs/P2.rst`). On T20 the eight skew-line SRAMs drew
  28.27 mW against 44.22 mW on T19.
- The lane's own clock report passes on L14: its insertion targets now come from L13's views
  (commit 78b946b), after L13 missed the targets taken from L12 (clk_half 203.3 ps at SS
  against 185.9 +- 15).
- The ECO stage's route step has now run on the top: on T21 it routed three shift-mode hold
  buffers and ended with no violation.
- Release 1.1 (commit 4960778, run T19 with L11): `signoff run --release` gives SIGNOFF
  PASS for the lane (28 passed) and the top (30 passed), from `make signoff
  SIGNOFF_RECORD=--release` (`runs/T19.rst`).
- The own checks on T19's routed databases, each passed: hold buffers by cause (lane 4.46%,
  top 4.47%), cell mix (SLVT 11.0% and 17.0%), flat timing at SS, TT and FF in both modes,
  the four-state run, the exception proof, the scan shift through 2 lane and 16 top chains,
  and the lane's clock report. The top's own clock report fails on the figures in
  `signoff/pending`.
- The hand-off of release 1.1 (`make handoff` on T19's build, status 0): for each level GDS,
  LEF, Liberty at SS, TT and FF, both netlists, SPEF at each corner and a resolved SDC for
  each mode and corner, which reads without the sign-off install, with `MANIFEST.txt` naming
  each Liberty file's corner. `make handoff-check` times all twelve cases from the hand-off
  alone and matches the project's own timing of the routed databases within 0.001 ps at every
  endpoint. On two bad hand-offs it fails (`make handoff-check-bad`): without the generated
  clock (1,160 fewer timed endpoints, worst slacks unchanged) and with one output budget
  50 ps larger.
- The top's detailed routing took 34 min on this machine with the same violation counts pass
  for pass as T17 and T18, which took 1 h 49 min. The time was the machine's, not the
  design's (`runs/T19.rst`).
- The ingest's surviving mutant is proven equivalent under the specification's clock ratio
  and reset lengths (`make ingest-proof`).

Open:
- The fast-corner hold sessions before global routing (4_3) still repair without the held
  setup-critical nets; the slow-corner session after each pair repairs setup, and the port
  strip after global routing takes out what they put on the ports' wires.
- Hold at held endpoints takes 80 ps of setup slack at SS at the register pin as enough for
  a plain buffer: the kit's `BUFx2` gives 27 to 30 ps there, with the 30 ps margin and 20 ps
  for wire. On T22 it released four nets and inserted four buffers; no run has yet shown what
  it does where the pin has less.
- The sign-off command refuses `--release` together with `--record`: a release whose figures
  move needs a `--record` run, its `runs/signoff.csv` committed, and then the release run.
- Two detailed routings of the top do not fit side by side in this machine's memory (one ECO
  route was killed at 25 GB beside another routing; `runs/T21.rst`).
- **Own clock targets** (`signoff/pending`, `top_clock_tree`), on T22 at SS (T21 alike):
  - the clk_half lane pins stand within 10.7 ps, against 10 (9.6 and 9.1 ps at TT and FF);
  - the top's flops against the lanes' mean arrival come -20.5 to +51.4 ps (clk_core) and
    -43.8 to +45.1 ps (clk_half), against 20.

  The latest sink of each clock is a scan lockup latch (`scan_lockup_15_44`,
  `scan_lockup_5_17`). Padding a tap's root moves only its mean (`runs/T17.rst`). Four
  attempts (T14, T15, T16/T17, T21's trees) missed these two figures. The domain skews that
  the specification requires pass at every corner.
- **Hold at FF has 2.3 ps of margin** (T22, sign-off, shift mode, `u_ingest/store[6][128]`
  into `u_ingest/out_valid`; 2.4 ps in func). The ECO stage mends a miss there.
- **No spare cells** are in the block, so a metal-only change has nothing to connect.
- **Power at the top counts the SRAMs twice**: the kit's SRAM views already carry 5.4 mW
  (skew line) and 2.7 mW (profile) of internal power, and the sign-off configuration adds the
  specification's 2.0 and 0.8 mW on top (`make power-breakdown-top` on T19's build). The
  sign-off workload also is not full traffic: on its valid window the lane draws 28.7 mW
  against 27.2, the top 337.5 against 319.8 (release 1.1); on L13 and T20 24.98 against
  23.50 mW and 295.9 against 267.8 mW, where the SRAM gates save 5.7 mW instead of 15.9
  (`runs/T20.rst`). Neither the count nor the workload has been changed; both are the
  sign-off configuration's and the bench's, which are locked.
- The sign-off command's first lane run in T16 failed the mutants item with "Text file busy"
  when it started a bench script it had just written; run again, it passed. This is a fault
  of the command, seen once; nothing works round it.
- The lane's clk_half reaches its flops 20 to 27 ps after clk_core (tree-stage wire
  estimates, run L7); the lane's own timing covers it.
- The correction latency meets its bound of 20 cycles with no margin at rates of 0x8000 and
  above.
- Release 1.2's stages ran at 17cd7f5 on a clean clone with an empty `build/` folder; the
  clone was then moved to the release commit 6a34be4, which adds only `runs/signoff.csv`, and
  its `make signoff` found every stage up to date (release 1.1 likewise, from 435b22a's
  checkout, `runs/T19.rst`).
- In release 1.1 the top's final report writes `6_final.def` again after the GDS merge, for
  its layout picture, so `make handoff` merged the top's GDS once more; the hand-off's top GDS
  differs from the signed-off one only in its header dates (`runs/T19.rst`). The commit after
  the release writes the picture's DEF beside the picture instead; on a copy of T19's build a
  second `make top-final` then merged nothing, with the same picture.

## Using it

The project needs the machine's installed tools: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs: model self-test, case regeneration, bench, coverage and mutants at both levels, the lane flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check (and that check failing on a bad setting), the four-state run (and that run failing on a bad RTL copy), the hand-off SDC rewriting on made-up clock arrivals (and its refusal of two bad inputs) |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-final`, `make lane-abstract` | the lane to GDS, and its views for the top (LEF, Liberty per corner, mean insertion per clock) |
| `make top-place`, `make top-grt`, `make top-final` | the top through placement, through its repaired global routes, and to GDS (with the ECO stage on the routed database), on the lane's views |
| `make top-judge JUDGE_ODB=5_1_grt.odb` | the flow's own timer at SS, TT and FF in both modes on a stage's database: worst slacks, slew, lane-pin and tap arrivals (a judge before routing, not a sign-off figure) |
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on each, and the own checks; it takes hours. `make signoff SIGNOFF_RECORD=--release` is the release run |
| `make own-checks` | clock report, hold buffers by cause, cell mix, flat timing in sta, four-state run, exception proof, scan shift through every chain |
| `make ingest-proof`, `make ingest-proof-bad` | the formal proof that the ingest's surviving mutant is equivalent under the specification's clocks and resets (about 20 minutes), and its runs that must find a counterexample |
| `make own-checks-bad` | each own check on a bad input, where it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and a resolved SDC per mode and corner of both levels in `build/handoff`, with `MANIFEST.txt`; then `make handoff-check` |
| `make handoff-check`, `make handoff-check-bad` | times each level, mode and corner from the hand-off folder and the kit's Liberty alone and compares with the project's timing of the routed database (`build/reports/handoff_check.txt`); and the same check on two bad hand-offs, where it must fail |
| `make power-breakdown-lane`, `make power-breakdown-top`, `make power-breakdown-bad` | each level's sign-off power at TT by group (clock network, register clock pins, register data, logic by unit, SRAMs, leakage by threshold class) on the sign-off command's activity, with a full-traffic column from a power run on the workload's valid window (`build/reports/LEVEL/power_breakdown.txt`); after a sign-off run; and the script failing on a run folder without its activity |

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

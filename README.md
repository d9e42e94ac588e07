# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_routed.png" width="120" alt="routed top level, run T17">
<img src="doc/images/pfb_lane_routed.png" width="330" alt="routed lane, run L6">

*Left, the top routed on its L (run T17; runs T18 and T19 gave the same layout), drawn as cell outlines with its clock trunks over
them: clk_core red, clk_half blue, clk_adc yellow. The lane column stands on the east edge,
lane 0 north, the spine with the skew-line SRAMs west of it, the notch at the south-west.
The trunks' branch points stand in the spine at the lane pins' heights, and the clk_half
leaves cross the lanes to the east strip. Right, one lane routed (run L6, commit 0f566fe;
runs L7 to L11 rebuilt it identically), 126.6 x 85.6 um.*

## Status

**Power recovery (release 1.2) is not released: the lane is signed off at 23.50 mW, the top
fails setup and clock slew.** Commit 24fb645 gates the skew-line SRAMs' clocks and builds
the clock trees from small buffers in clusters (`runs/P1.rst`, `runs/P2.rst`). One `make
signoff` from a clean clone of 24fb645 built lane run L13 and top run T20; the sign-off command
then refused `--release` with `--record` in one run, and the `--record` runs on that build gave
`SIGNOFF PASS pfb_lane` at 23.500 mW (target 24.5, release 1.1 27.216) and `SIGNOFF FAIL
pfb_top` at 267.76 mW (target 287.8, release 1.1 319.77), with setup at SS -119.45 ps from
`cfg_out_ready` through a fast-corner hold buffer on its wire and 37 clock pins over the 60 ps
edge at TT (`runs/L13.rst`, `runs/T20.rst`). The figures below are release 1.1's unless a row
names L13 or T20.

**Release 1.1 is commit 4960778: both levels pass the sign-off command with `--release`**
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
two of them (`signoff/pending`, `top_clock_tree`), and three attempts (T14, T15, T16/T17)
have not met them. The domain skews that the specification requires pass. The own checks
otherwise pass.

Hold at FF has only 0.9 ps to spare beyond the 10 ps hold uncertainty, on a scan path into
the DFT input register.

RTL freeze: the RTL was frozen at commit db5d534. Since then only the skew-line SRAM's wrapper
has changed (commits 6b581a8 and 24fb645: its clock gate); both benches pass unchanged on it.

## Releases

| release | commit | runs | state |
|---|---|---|---|
| 1.0 | a86d609 | L8, T15 | lane signed off; top SIGNOFF OPEN on setup (-14.9 ps at SS), hold (-9.9 ps at FF), slew (73 pins) and its own clock targets |
| 1.1 | 4960778 | L11, T19 | both levels SIGNOFF PASS with `--release`; top open against two of its own clock targets |
| 1.2 | not made | L13, T20 at 24fb645 | lane SIGNOFF PASS at 23.50 mW; top SIGNOFF FAIL on setup (-119.45 ps at SS) and clock slew (83.5 ps at TT), 267.76 mW |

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

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L11 and T19; L13 and T20 the same |
| lane power on the sign-off workload, TT | at most 24.5 mW | 23.500 mW (release 1.1: 27.216) | L13, sign-off, 24fb645 |
| top power on the sign-off workload, TT | at most 287.8 mW | 267.76 mW (release 1.1: 319.77), from a run that fails setup and clock slew | T20, sign-off power item, 24fb645 |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e; sign-off bench T19: 20 |
| lane setup at SS (sign-off) | met | +12.6 ps func, +3,241 ps shift | L11 (`--release`); L6 to L10 identical |
| lane hold at SS / TT / FF (sign-off) | met | +38.7 / +22.9 / +10.0 ps | L11; L6 to L10 identical |
| top setup, every corner and mode (sign-off) | met | 0.0 ps at every corner, from two paths into scan lockup latches that borrow time; the worst path that borrows nothing, in the flat timing: +11.0 / +115.2 / +167.9 ps in func and +583.5 / +532.6 / +502.7 ps in shift at SS / TT / FF | T19 (sign-off and `make flat-timing`); T17, T18 the same sign-off figures |
| top hold at SS / TT / FF, func (sign-off) | met | +30.6 / +13.5 / +0.9 ps | T19 (T17, T18 the same) |
| top hold at SS / TT / FF, shift (sign-off) | met | +30.6 / +13.5 / +0.9 ps (T15: -9.9 ps at FF; T13: -38.5 ps) | T19 |
| flat hold at TT, both modes | met | +13.5 ps in func and in shift (flat setup met, flat hold at FF +0.9 ps) | T19 with L11 in every lane, `make flat-timing` |
| skew within a lane | 80 ps (50 budgeted) | 30.6 ps clk_core, 3.9 ps clk_half at SS | L6, own clock report |
| skew across a domain | 100 ps | 70.3 ps clk_core, 91.0 ps clk_half, 60.7 ps clk_adc at SS | T19, own clock report (SPEF; T17, T18 the same) |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 517.1, 542.2 and 231.6 ps at SS | T19, own clock report (T17, T18 the same) |
| top trunk to the lane pins | at most 330 ps, pins within 10 ps | 287.2 to 296.8 ps at SS; clk_core pins within 9.6 ps (SS), 8.4 (TT), 7.7 (FF); clk_half pins within 10.4 (a miss) / 9.8 / 9.3 ps | T19, own clock report (T17, T18 the same) |
| clk_half against clk_core at the lane pins | within 30 ps | +4.5 to +18.5 ps at SS | T19, own clock report (T17, T18 the same) |
| top flops against the lanes' mean arrival | within 20 ps | -19.9 to +50.4 ps clk_core, -53.1 to +38.0 ps clk_half at SS, the latest of each a scan lockup latch (a miss) | T19, own clock report (T17, T18 the same) |
| SRAM clock tap lead | at most 35 ps | 19.8 to 30.2 ps at SS, the profile SRAM the largest | T19, own clock report (T17, T18 the same) |
| hold buffers | under 8% of cell area, each level | lane 4.46% (scan 2.24%); top 4.47% (scan 3.27%) | L11, T19 |
| SLVT share of cells | at most 28% | lane 11.0%; top 17.0% | L11, T19 |
| lane outline | 3:2 at 58%, M1 to M6, frozen 10,850 um2 at most | die 126.576 x 85.590 um (10,833.6 um2) | L8 |
| top outline | channels at most 12 um, M1 to M7, frozen 174,200 um2 at most | L in 223.344 x 779.760 um (174,155 um2), 4.3 um between lanes | T19 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40%; top 0.53% on each rail (3.71 mV) | L11; T19 |
| DRC, LVS | clean | clean at both levels (at the top the command runs the deck on 359 of the die's 1,794 windows) | L11, T19 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20, the survivor proven equivalent under the specification's clocks (`formal/`) | L8, T19; proof on 31618c9 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% (the RTL is unchanged since; the item passes on T19) | L8, T15; T19 |
| scan shift through every chain | every chain | lane 2 of 2; top 16 of 16 (T11: chain 0 failed on a lockup latch that opened on its flop's capture edge) | L11, T19, `make scan-shift-top` |
| cells | plan: lane about 41,500, top about 41,000 of its own | lane 41,501 synthesized, 44,748 routed; top 41,073 synthesized, 48,443 placed standard cells routed | L8, T18 |
| CI | about 20 minutes | 938 s with the package install, from an empty HOME | CI of f258125 |

Closed:
- Lane power at 23.500 mW on the sign-off workload (target 24.5 mW, release 1.1 27.216): L13
  at 24fb645 gives `SIGNOFF PASS pfb_lane` (`--record`), setup +20.1 ps, hold +12.0 ps, hold
  buffers 4.62%, SLVT 10.9%, scan shift 2 of 2 chains (`runs/L13.rst`). The lane's clock tree
  went from 5.93 to 2.23 mW; the cause was the tree builder's own choice of `BUFx24` at every
  level (`runs/P1.rst`).
- The skew-line SRAMs' clock gates (commit 24fb645) were reviewed before the build (design
  review R4-1 to R4-3): the gated and ungated lines ran side by side in Icarus, three seeds of
  200,000 cycles, without a mismatch; the first gate (`ICGx1`) was too weak for the SRAM's
  50 fF and was replaced by `ICGx8DC` (`runs/P2.rst`). On T20 the eight skew-line SRAMs drew
  28.27 mW against 44.22 mW on T19.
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
- **Release 1.2 (power), run T20 at 24fb645** (`runs/T20.rst`): the top fails sign-off on
  setup at SS (-119.45 ps, 171 endpoints, all from `cfg_out_ready` into `u_config` registers of
  the north arm, through a 126 ps hold buffer that the fast-corner hold session on global
  routes put on the port's wire; the flow's own check after the ECO stage read -119.4 ps), on
  output setup (-23.5 ps, `port_open` to `cfg_in_ready`) and on clock slew (37 of 7,947 pins
  up to 83.5 ps at TT, against 60, on the top's small-buffer tap trees). Release 1.1 stays the
  current release. Not yet traced: why hold from that port needed that delay with the new
  trees.
- On L13 the lane's own clock report misses one figure: `clk_half`'s insertion mean at SS,
  203.3 ps against 185.9 +- 15 (the target from L12's views, fixed before L13; the views that
  the top reads give 199.1 ps).
- On T20 the top's own clock report also misses the new lower bound on the SRAM lead at FF:
  the profile SRAM, which has no gate, comes 7.4 ps after the register tree (design review
  R4-2). The flat timing fails setup at SS in func by 126.9 ps on the same `cfg_out_ready`
  paths; flat hold is +2.6 ps at FF in both modes.
- The sign-off command refuses `--release` together with `--record`. A release whose figures
  move needs a `--record` run, its `runs/signoff.csv` committed, and then the release run from
  that commit. `runs/signoff.csv` holds L13's lane figures and still T19's top figures.
- Flow clean-ups not done: `pad_clock_root` still takes its first step as the caller's
  25 ps estimate, not from the pad cell's delay, and `flow/common/repair.tcl` still repeats
  the flow's own repair arguments to add a wire limit. (The east taps' use of the clock
  structure's lane boxes and the one procedure that releases, pads and holds the clock roots
  came with commit bda5fdd.)
- **Own clock targets** (`signoff/pending`, `top_clock_tree`), on T19 at SS (T17's and
  T18's figures):
  - the clk_half lane pins stand within 10.4 ps, against 10;
  - the top's flops against the lanes' mean arrival come -19.9 to +50.4 ps (clk_core) and
    -53.1 to +38.0 ps (clk_half), against 20.

  The latest sink of each clock is a scan lockup latch (`scan_lockup_5_18`,
  `scan_lockup_8_25`, the second alone on its leaf). Both sit on the far leaves of small
  taps' trees, and padding a tap's root moves only its mean (`runs/T17.rst`). Three attempts
  (T14, T15, T16/T17) missed these two figures. The domain skews that the specification
  requires pass at every corner.
- **Hold at FF has 0.9 ps of margin** (sign-off, both modes), on the scan connection from
  `u_commutator/br_data[117]` into `dft_in_data[125]`. The ECO stage would mend a miss
  there. Its route step has run on a scratch copy of the lane only (`runs/eco_route.rst`),
  never on the top.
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
- `make signoff` ran its stages from 435b22a's checkout; the release commit's `make` found
  them up to date (`runs/T19.rst`).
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

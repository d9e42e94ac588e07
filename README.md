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

*Left, the top routed on its L (run T17; run T18 from a clean checkout gave the same layout), drawn as cell outlines with its clock trunks over
them: clk_core red, clk_half blue, clk_adc yellow. The lane column stands on the east edge,
lane 0 north, the spine with the skew-line SRAMs west of it, the notch at the south-west.
The trunks' branch points stand in the spine at the lane pins' heights, and the clk_half
leaves cross the lanes to the east strip. Right, one lane routed (run L6, commit 0f566fe;
runs L7 to L10 rebuilt it identically), 126.6 x 85.6 um.*

## Status

**One `make signoff` from a clean checkout passes the sign-off command at both levels**
(run T18 with lane run L10, commit f258125, `runs/T18.rst`): `SIGNOFF PASS pfb_lane: 27
passed` and `SIGNOFF PASS pfb_top: 29 passed`, with `--record`, on a fresh clone with
`build/` on an empty folder. Every stage gave the same database as the incremental runs L9
and T17, byte for byte (the GDS and SPEF differ only in their date fields), so the figures
below are T18's and T17's alike. The lane also passes `signoff run --release` on this build
(28 passed).
The own checks ran on T18's build as `make own-checks` (the `make signoff` step that repeats
them was stopped so that it would not run twice at once). They pass, apart from the top's
clock report, whose figures are those of T17.

**The top is not signed off against its own clock targets.** The own clock report misses
two of them (`signoff/pending`, `top_clock_tree`), and three attempts (T14, T15, T16/T17)
have not met them. The domain skews that the specification requires pass. `signoff run
--release` on the top has not run on this build.

Commit d55a583, after the run, changes only the ECO stage's route step, which T18 did not
reach: its hold repair at FF found no endpoint to mend.

**Release 1.0 is still commit a86d609** (runs L8 and T15, one `make signoff` and `make
handoff` on a fresh clone). Its top gave SIGNOFF OPEN on slack and electrical. The changes
since then, each with its run record:
- the trunk halves matched (R3-4);
- the adc mux on the clk_core trunk, and repair on global routes (T14, R3-1 to R3-3);
- port hold buffers removed on global routes (R3-5);
- the ECO stage.

On T18, against T15:
- setup at SS is +11.8 ps (was -14.9);
- hold at FF is +0.9 ps in both modes (was -9.9);
- no pin is over 320 ps of slew (was 73 pins);
- the clk_core lane pins stand within 9.6 ps at SS (was 13.7);
- the largest SRAM clock lead is 30.2 ps (was 53.9).

Hold at FF has only 0.9 ps to spare. The flow's own extraction gives the same figure to the
picosecond.

RTL freeze: the RTL is frozen as of commit db5d534 and has not changed since.

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L10 and T18 |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e; sign-off bench T18: 20 |
| lane setup at SS (sign-off) | met | +12.6 ps func, +3,241 ps shift | L10 (clean checkout); L6 to L9 identical |
| lane hold at SS / TT / FF (sign-off) | met | +38.7 / +22.9 / +10.0 ps | L10; L6 to L9 identical |
| top setup, every corner and mode (sign-off) | met | +11.8 ps in func at SS (two paths into scan lockup latches borrow time, 0.0 ps); +119.7 TT, +174.2 FF; shift +502.7 ps or more | T18, f258125 (T17 identical) |
| top hold at SS / TT / FF, func (sign-off) | met | +30.6 / +13.5 / +0.9 ps | T18 |
| top hold at SS / TT / FF, shift (sign-off) | met | +30.6 / +13.5 / +0.9 ps (T15: -9.9 ps at FF; T13: -38.5 ps) | T18 |
| flat hold at TT, both modes | met | +13.5 ps in func and in shift (flat setup met, flat hold at FF +0.9 ps) | T18 with L10 in every lane, `make flat-timing` |
| skew within a lane | 80 ps (50 budgeted) | 30.6 ps clk_core, 3.9 ps clk_half at SS | L6, own clock report |
| skew across a domain | 100 ps | 70.3 ps clk_core, 91.0 ps clk_half, 60.7 ps clk_adc at SS | T18, own clock report (SPEF; T17 the same) |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 517.1, 542.2 and 231.6 ps at SS | T18, own clock report (T17 the same) |
| top trunk to the lane pins | at most 330 ps, pins within 10 ps | 287.2 to 296.8 ps at SS; clk_core pins within 9.6 ps (SS), 8.4 (TT), 7.7 (FF); clk_half pins within 10.4 (a miss) / 9.8 / 9.3 ps | T18, own clock report (T17 the same) |
| clk_half against clk_core at the lane pins | within 30 ps | +4.5 to +18.5 ps at SS | T18, own clock report (T17 the same) |
| top flops against the lanes' mean arrival | within 20 ps | -19.9 to +50.4 ps clk_core, -53.1 to +38.0 ps clk_half at SS, the latest of each a scan lockup latch (a miss) | T18, own clock report (T17 the same) |
| SRAM clock tap lead | at most 35 ps | 19.8 to 30.2 ps at SS, the profile SRAM the largest | T18, own clock report (T17 the same) |
| hold buffers | under 8% of cell area, each level | lane 4.46% (scan 2.24%); top 4.47% (scan 3.27%) | L10, T18 |
| SLVT share of cells | at most 28% | lane 11.0%; top 17.0% | L10, T18 |
| lane outline | 3:2 at 58%, M1 to M6, frozen 10,850 um2 at most | die 126.576 x 85.590 um (10,833.6 um2) | L8 |
| top outline | channels at most 12 um, M1 to M7, frozen 174,200 um2 at most | L in 223.344 x 779.760 um (174,155 um2), 4.3 um between lanes | T18 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40%; top 0.53% on each rail (3.71 mV) | L10; T18 |
| DRC, LVS | clean | clean at both levels (at the top the command runs the deck on 359 of the die's 1,794 windows) | L10, T18 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20, the survivor proven equivalent under the specification's clocks (`formal/`) | L8, T18; proof on 31618c9 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% (the RTL is unchanged since; the item passes on T18) | L8, T15; T18 |
| scan shift through every chain | every chain | lane 2 of 2; top 16 of 16 (T11: chain 0 failed on a lockup latch that opened on its flop's capture edge) | L10, T18, `make scan-shift-top` |
| cells | plan: lane about 41,500, top about 41,000 of its own | lane 41,501 synthesized, 44,748 routed; top 41,073 synthesized, 48,443 placed standard cells routed | L8, T18 |
| CI | about 20 minutes | 938 s with the package install, from an empty HOME | CI of f258125 |

Closed:
- Both levels from one `make signoff` on a clean checkout (run T18 with L10, commit
  f258125): SIGNOFF PASS for the lane (27 passed) and the top (29 passed), with
  `--record`. The lane also passes `--release` on this build (28 passed).
- The own checks on T18's routed databases, each passed: hold buffers by cause (top 4.47%),
  cell mix (SLVT 17.0%), flat timing at SS, TT and FF in both modes, the four-state run, the
  exception proof, the scan shift through 2 lane and 16 top chains. The top's own clock
  report fails on the figures in `signoff/pending`.
- The lane's own checks: clock report, hold buffers by cause, cell mix, flat timing of the
  lane alone, the scan shift through both chains.
- `make handoff` on T17 ended with status 0: 24 files for both levels (GDS, LEF, Liberty at
  SS, TT and FF, both netlists, SPEF at each corner, SDC of each mode) with `MANIFEST.txt`
  (`runs/T17.rst`). T18's databases are byte for byte T17's, but `make handoff` has not run
  on T18's build. Release 1.0's views came from its clean checkout (`runs/T15.rst`).
- The ingest's surviving mutant is proven equivalent under the specification's clock ratio
  and reset lengths (`make ingest-proof`).

Open:
- **`signoff run --release` on the top** has not run on T18's build, and no release has
  been cut since 1.0.
- **Own clock targets** (`signoff/pending`, `top_clock_tree`), on T18 at SS (T17's figures):
  - the clk_half lane pins stand within 10.4 ps, against 10;
  - the top's flops against the lanes' mean arrival come -19.9 to +50.4 ps (clk_core) and
    -53.1 to +38.0 ps (clk_half), against 20.

  The latest sink of each clock is a scan lockup latch (`scan_lockup_5_18`,
  `scan_lockup_8_25`, the second alone on its leaf). Both sit on the far leaves of small
  taps' trees, and padding a tap's root moves only its mean (`runs/T17.rst`). Three attempts
  (T14, T15, T16/T17) missed these two figures. The domain skews that the specification
  requires pass at every corner.
- **Hold at FF has 0.9 ps of margin** (sign-off, both modes). The ECO stage would mend a
  miss there. Its route step now takes the clock nets' non-default rule off and routes
  again past DRT-1231 (`runs/eco_route.rst`). On a scratch copy of the lane with 26 ECO
  buffers it ended with no violation in 53 min on 3 threads. It has not run on the top,
  where each of the router's passes over the whole block would take about as long as a
  routing pass.
- **Detailed routing of the top takes 1 h 49 to 1 h 51 min** (T17, T18; run T14 took 42 min). Most of it
  goes to the first two passes, 17,985 and 3,018 violations. Where those passes spend their
  time was not measured.
- The sign-off command's first lane run in T16 failed the mutants item with "Text file busy"
  when it started a bench script it had just written; run again, it passed. This is a fault
  of the command, seen once; nothing works round it.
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

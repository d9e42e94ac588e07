# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_T24_routed.png" width="120" alt="routed top level, run T24">
<img src="doc/images/pfb_lane_routed.png" width="330" alt="routed lane, run L6">

*Left, the top routed on its L (run T24, commit bd5f200), drawn as cell outlines
with its clock trunks over them: clk_core red, clk_half blue, clk_adc yellow. The lane column
stands on the east edge,
lane 0 north, the spine with the skew-line SRAMs west of it, the notch at the south-west.
The trunks' branch points stand in the spine at the lane pins' heights, and the clk_half
leaves cross the lanes to the east strip. Right, one lane routed (run L6, commit 0f566fe;
runs L7 to L11 rebuilt it identically), 126.6 x 85.6 um. Run T25 is T24's layout with six
last trunk buffers in another threshold-voltage flavour, which the picture does not show.*

## Status

**Run T25 evens out the lane pins of both clock trunks on T24's routed database**
(`runs/T25.rst`): the eight lane pins now stand within 4.2 / 4.0 / 4.8 ps (`clk_core`) and
3.2 / 5.5 / 7.2 ps (`clk_half`) at SS / TT / FF against 10, where T24 had 10.8 / 9.8 / 9.2 and
13.3 / 12.3 / 11.5. The cause was the routes of the trunk's leaf wires across the channel,
which the detailed router takes round the channel's signal wires with M3/M4 jogs that the
placement-time balance cannot see (lane 3's leaf took 8.2 and 11.3 ps at SS, lane 7's 5.2
and 5.6). The ECO stage now measures each lane pin on the extraction at SS, TT and FF with its
last buffer in LVT, RVT and SLVT, which share one layout, and picks the flavours that bring
the pins closest together (commits 8d27639 and 9ec41d7). Both levels pass the sign-off
command with `--record` on T25 (`SIGNOFF PASS pfb_top: 29 passed` at 9ec41d7; the lane,
unchanged, `27 passed`), and the own flat timing still meets every corner and mode. T25 is
recorded, not released: release 1.5 below stays the release. `make handoff` on T25 (at
9ec41d7) timed all twelve level, mode and corner cases from the hand-off alone within 0.001
ps of the project's timing.

**Release 1.5 is commit 7237bea: both levels pass the sign-off command with `--release`**
(`SIGNOFF PASS pfb_lane: 27 passed`, `SIGNOFF PASS pfb_top: 29 passed`, the record item
comparing every figure with `runs/signoff.csv`), from `make signoff SIGNOFF_RECORD=--release`
on the clone that built runs L17 and T24, moved to 7237bea once its build was done; that
`make` rebuilt no stage and ended with status 2, from the own clock check in
`signoff/pending`. Runs L17 and T24 passed with `--record` before it (`make signoff` at
c6aa88b), built at bd5f200 (`runs/T24.rst`).

Release 1.5 closes the project's own flat timing, which now meets setup and hold at every
corner in both modes: +6.1 ps at SS in func without borrowing, and +56.9 ps on every path from
the commutator into the lanes, which release 1.4 (T23) missed by 17.7 ps. The lane's timing
views had hidden that miss: their setup and hold arcs were taken at an input slew of 0 and
without the lane's 5% derate, so the sign-off command's top timing, and the top's own repair,
which time the lanes through those views, saw the path 44 ps better than it is. The views'
check arcs are now tables over the input slew with the derate in them
(`flow/common/view_checks.tcl`); on T23's unchanged database the sign-off command then misses
the same path by 18.4 ps. L17 is L16's routed lane with these views, and T24 is the top laid
out again on them from synthesis, with T23's RTL and constraints. No ECO script or patch of
T23's database was made, so none is left.

Release 1.4 (b0fbed1) carries the three mends of 1.4 (the skew-line restart, the divider in
the reset hold, `clk_half`'s waveform) and the flat setup miss above; release 1.3 (df2db5c)
and the releases before it have the three faults. The figures below are T24's and L17's
unless a row names another run: 270.15 mW at the top, 23.500 mW at the lane, hold at FF +0.04
ps (shift) and +1.5 ps (func).

One own check misses on T24 and T25 (`signoff/pending`): the top's own clock targets, as on every run
since T14. `make handoff` ran on release 1.5's build at 3e49e8e, which lets the top's view take
its falling-edge check arcs: all twelve level, mode and corner cases timed from the hand-off
alone agree with the project's timing within 0.001 ps per endpoint.

## Releases

| release | commit | runs | state |
|---|---|---|---|
| 1.0 | a86d609 | L8, T15 | lane signed off; top SIGNOFF OPEN on setup (-14.9 ps at SS), hold (-9.9 ps at FF), slew (73 pins) and its own clock targets |
| 1.1 | 4960778 | L11, T19 | both levels SIGNOFF PASS with `--release`; top open against two of its own clock targets |
| 1.3 | df2db5c | L15, T22 (built from 7079099 to 832dce2) | both levels SIGNOFF PASS with `--release`; lane 23.500 mW, top 269.63 mW; own flat timing met; top open against two of its own clock targets; hand-off not run |
| 1.4 | b0fbed1 | L16, T23 (built from 761928d to 7b14937) | both levels SIGNOFF PASS with `--release`; the skew-line restart, the divider in the reset hold and clk_half's waveform mended; lane 23.500 mW, top 270.06 mW; top open against two of its own clock targets and its flat setup at SS (-17.7 ps); hand-off not run |
| 1.2 | 6a34be4 | L14, T21 (built at 17cd7f5) | both levels SIGNOFF PASS with `--release`; lane 23.500 mW, top 269.64 mW on the sign-off workload; top open against two of its own clock targets and its flat setup at SS (-2.0 ps) |
| 1.5 | 7237bea | L17, T24 (built at bd5f200) | both levels SIGNOFF PASS with `--release`; the lane's views with check arcs over the input slew and with the derate, the top laid out again on them; own flat timing met at every corner and mode (SS func +6.1 ps); lane 23.500 mW, top 270.15 mW; top open against its own clock targets; hand-off made at 3e49e8e |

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

From 1.3 to 1.4 (`runs/T23.rst`): the skew line keeps the word that meets a
`SKEW_DELAY_k` write, the divider runs while the core reset pin is held, `clk_half`'s
waveform in both SDCs, the testbench's SKEW_DELAY rewrites and `power_up` runs, and the ECO
stage's first step, which moves a register off an upper clock-tree level to a leaf buffer.

From 1.4 to 1.5 (`runs/T24.rst`): the lane's timing views with their check arcs as
tables over the input slew and with the derate in them, the top laid out again on them, and
the own flat report of the paths into the lanes.

Power on the sign-off workload at TT, before and after, by group: `runs/T20.rst` (release 1.1
against T20, every group) and `runs/T21.rst` (the groups that moved in T21: the top's
`clk_core` taps 10.03 mW in release 1.1, 4.29 in T20, 5.96 in T21; total 319.77, 267.76 and
269.64 mW; 297.7 mW at full traffic on T21).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L17 and T24 |
| lane power on the sign-off workload, TT | at most 24.5 mW | 23.500 mW (release 1.1: 27.216) | L17 (as L13 to L16), sign-off |
| top power on the sign-off workload, TT | at most 287.8 mW | 270.15 mW (release 1.1: 319.77; T23 270.06) | T24, sign-off |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e; sign-off bench T24: 20 |
| lane setup at SS (sign-off) | met | +20.1 ps | L17 (as L13) |
| lane hold, worst corner (sign-off) | met | +12.0 ps at FF | L17 (as L13) |
| top setup, every corner and mode (sign-off) | met | 0.0 ps at every corner, from paths into scan lockup latches that borrow time; output setup at SS +35.9 ps; flat timing met at every corner and mode, at SS in func +6.1 ps without borrowing (`reg_addr[38]`) and +56.9 ps on the paths from the commutator into the lanes (T23: -17.7 ps) | T24 (sign-off and `make flat-timing`) |
| top hold at SS / TT / FF, func (sign-off) | met | +19.7 / +12.1 / +1.5 ps | T25 (9ec41d7) |
| top hold at SS / TT / FF, shift (sign-off) | met | +21.9 / +12.1 / +0.04 ps (T15: -9.9 ps at FF) | T25 (9ec41d7) |
| flat hold at TT, both modes | met | +12.1 ps in func and in shift (flat hold at FF +1.5 / 0.0 ps) | T24 with L17 in every lane, `make flat-timing` |
| skew within a lane | 80 ps (50 budgeted) | clk_core 23.6 / 17.8 / 16.1 ps, clk_half 7.9 / 5.8 / 4.8 ps at SS / TT / FF | L17 (as L13), own clock report |
| skew across a domain | 100 ps | 51.7 ps clk_core, 85.3 ps clk_half at SS | T25 (9ec41d7), own clock report (SPEF) |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 502.1, 552.7 and 226.2 ps at SS | T24, own clock report |
| top trunk to the lane pins | at most 330 ps, pins within 10 ps | 295.4 to 299.6 ps at SS (clk_core); clk_core pins within 4.2 / 4.0 / 4.8 ps and clk_half pins within 3.2 / 5.5 / 7.2 ps at SS / TT / FF (T24: 10.8 / 9.8 / 9.2 and 13.3 / 12.3 / 11.5, a miss) | T25 (9ec41d7), own clock report |
| clk_half against clk_core at the lane pins | within 30 ps | +7.1 to +13.2 ps at SS | T25 (9ec41d7), own clock report |
| top flops against the lanes' mean arrival | within 20 ps | -14.8 to +36.9 ps clk_core, -43.3 to +42.0 ps clk_half at SS, the latest of each a scan lockup latch (a miss) | T25 (9ec41d7), own clock report |
| SRAM clock tap lead | at most 35 ps, and no SRAM after its registers | 20.7 to 33.7 ps at SS, 0.8 to 32.0 ps at FF | T25 (9ec41d7), own clock report |
| hold buffers | under 8% of cell area, each level | lane 4.62%; top 4.66% (scan 3.26%) | L17, T24 |
| SLVT share of cells | at most 28% | lane 10.9%; top 14.5% | L17, T24 |
| lane outline | 3:2 at 58%, M1 to M6, frozen 10,850 um2 at most | die 126.576 x 85.590 um (10,833.6 um2) | L8 |
| top outline | channels at most 12 um, M1 to M7, frozen 174,200 um2 at most | L in 223.344 x 779.760 um (174,155 um2), 4.3 um between lanes | T19 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40% (L11); top 0.458% on each rail (3.21 mV) | L11; T24 |
| DRC, LVS | clean | clean at both levels | L17, T24 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20, the survivor (the ingest's) proven equivalent under the specification's clocks (`formal/`) | L8; T23; proof on 31618c9 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% | L8; T23 |
| scan shift through every chain | every chain | lane 2 of 2; top 16 of 16 | L17, T24, `make scan-shift-top` |
| cells | plan: lane about 41,500, top about 41,000 of its own | lane 41,501 synthesized, 44,748 routed; top 42,968 synthesized (T23 and T24; 41,885 in T22), 48,443 placed standard cells routed (T18) | L8, T18, T24 |
| CI | about 20 minutes | 938 s with the package install, from an empty HOME | CI of f258125 |

Closed:
- The top's lane pins within 10 ps on both clocks at every corner: 4.2 / 4.0 / 4.8 ps
  (`clk_core`) and 3.2 / 5.5 / 7.2 ps (`clk_half`) at SS / TT / FF on T25, where T24 spread
  them over 10.8 and 13.3 ps at SS. The ECO stage gives each trunk branch's last buffer the
  threshold-voltage flavour that evens out, on the extraction, what the leaf wires' routes
  leave (commits 8d27639, 9ec41d7; `runs/T25.rst`). No routing changed, and sign-off and flat
  timing pass as on T24.
- Flat setup at SS in func: +6.1 ps without borrowing on T24, and +56.9 ps on the 272 paths
  from the commutator into the lanes, which T23 missed by 17.7 ps. The cause was the lane's
  timing views, whose setup and hold arcs ignored the slew at the pin and the lane's 5%
  derate; they are now tables over the slew with the derate in them, and the top was laid out
  again on them (commits bd5f200, c6aa88b; `runs/T24.rst`). `make lane-abstract-bad` shows the
  view's own consistency check stopping a bad view, and `make flat-timing-through-bad` the new
  flat report failing the paths into the lanes with a 500 ps core clock.
- A `SKEW_DELAY_k` write during traffic keeps the word that meets it at the line, as word 0
  of the new line, so every word leaves through the old line or the new one. The bench's
  skew run sends 62 rewrites in traffic and with the ADC stopped; on the old RTL it failed
  55 of them (commits 32c9bac, 3a1637c).
- Every `eqK_valid` is low from C9 of a core reset on, power-up included: the divider runs
  while `rst_core_n` is held. The bench's `power_up` runs (with `half_sync` pulsing and held
  low) passed from Verilator's zero start on the old RTL too, and failed from 21 of 40 random
  power-up states there; on 32c9bac 40 of 40 pass, and gatesim repeats every run from random
  starts. The four-state run checks the eq valids from C9 of the power-up hold and `clk_half`
  from the divider's restart.
- `clk_half` is constrained as the gate gives it, high for 500 ps in 2000 ps, and both levels
  were timed in both modes at every corner with it (L16, T23, T24).
- A register that the tree builder leaves among the leaf buffers' inputs moves to a leaf buffer
  in the ECO stage; on T23 it took the clock slew at TT from 111.63 ps to 41.6 ps. On T24 the
  step found no such register (slew 39.1 ps at TT).
- Power at both levels on the sign-off workload: lane 23.500 mW (target 24.5), top 270.15 mW
  (target 287.8).
- The own checks on T24 pass but for the one in `signoff/pending`: flat timing at every corner
  and mode, hold buffers by cause, cell mix, the four-state run, the exception proof, the scan
  shift through 2 lane and 16 top chains, and the lane's clock report.
- The hand-off of release 1.5 (`make handoff` on T24's build at 3e49e8e, after the release run)
  timed all twelve level, mode and corner cases from the hand-off alone as the project's own
  timing does, no endpoint more than 0.001 ps apart; its views carry the check arcs over the
  input slew with the derate (lane 572 arcs, top 728). Release 1.5's own commit stops the top's
  view on `adc_valid`'s falling-edge arc, which 3e49e8e mends without changing the lane's view.
  `make handoff-check-bad` failed, on release 1.2's hand-off, on a hand-off without the
  generated clock and on one with an output budget 50 ps larger; it was not run again.
- The ingest's surviving mutant is proven equivalent under the specification's clock ratio
  and reset lengths (`make ingest-proof`).

Open:
- **Own clock targets** (`signoff/pending`, `top_clock_tree`), on T25 at SS: the top's flops
  against the lanes' mean arrival come -14.8 to +36.9 ps (`clk_core`) and -43.3 to +42.0 ps
  (`clk_half`) against 20. The latest sink of each clock is a scan lockup latch. Seven runs
  (T14, T15, T16/T17, T21, T22, T23, T24) missed these figures before. The lane pins and the
  domain skews that the specification requires pass at every corner.
- **Hold at FF has 0.04 ps of margin** beyond the 10 ps hold uncertainty (T24 and T25, shift
  mode, a path that T24's ECO stage mended from -3.9 ps, which works with a margin of 0; +1.5
  ps in func). The smallest SRAM clock lead at FF is 0.8 ps on T25 (T24 0.9) against a floor
  of 0.
- The lanes' views time their clock pins at a slew of 0; the top delivers `clk_core` to the lane's
  first clock buffer with 37 ps of slew at SS and 33 at FF (T23), which moves the lane's own
  insertion by about 6 ps in a lane timed alone. The flat timing, which sees it, meets hold.
- The fast-corner hold sessions before global routing (4_3) repair without the held
  setup-critical nets; the slow-corner session after each pair repairs setup, and the port
  strip after global routing takes out what they put on the ports' wires.
- Hold at held endpoints takes 80 ps of setup slack at SS at the register pin as enough for a
  plain buffer; no run has yet shown what it does where the pin has less.
- The sign-off command refuses `--release` together with `--record`: a release whose figures
  move needs a `--record` run, its `runs/signoff.csv` committed, and then the release run.
- Two detailed routings of the top do not fit side by side in this machine's memory.
- **No spare cells** are in the block, so a metal-only change has nothing to connect.
- **Power at the top counts the SRAMs twice**: the kit's SRAM views already carry 5.4 mW
  (skew line) and 2.7 mW (profile) of internal power, and the sign-off configuration adds the
  specification's 2.0 and 0.8 mW on top. The sign-off workload also is not full traffic (on
  T21 297.7 mW at full traffic against 269.64). Neither has been changed.
- The correction latency meets its bound of 20 cycles with no margin at rates of 0x8000 and
  above.
- The power-up fault shows only from random power-up states, so the bench's `power_up` runs
  catch it in gatesim's random starts and not in the plain RTL run. The rewrites are tested at
  FRAC_DELAY = RATE = 0 with one-word packets only.

## Using it

The project needs the machine's installed tools: the sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs: model self-test, case regeneration, bench, coverage and mutants at both levels, the lane flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check (and that check failing on a bad setting), the four-state run (and that run failing on a bad RTL copy), the hand-off SDC rewriting on made-up clock arrivals (and its refusal of two bad inputs) |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-final`, `make lane-abstract` | the lane to GDS, and its views for the top (LEF, Liberty per corner with its check arcs over the input slew and with the derate, mean insertion per clock); `make lane-abstract-bad` must stop a view whose arcs disagree with the lane's timing |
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

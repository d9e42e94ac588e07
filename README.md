# Ponza-PFB

Ponza-PFB is the eight-channel, two-times-oversampled polyphase subcarrier channelizer of the
coherent access hub DSP. It takes the ADC's 7 GS/s complex stream (eight 8-bit I/Q samples per
128-bit word at 875 MHz), splits it into eight subcarriers of 1.75 GS/s, aligns them by up to
256 samples in SRAM skew lines, retimes each in a cubic Farrow interpolator and hands it to its
equalizer at 500 MHz. It is built in ASAP7 at 1.0 GHz as a top level (`pfb_top`, an L) that holds
eight hardened lane partitions (`pfb_lane`), eight 128x64 skew-line SRAMs and one 256x32 profile
SRAM.

<img src="doc/images/pfb_top_routed.png" width="120" alt="routed top level, run T9">
<img src="doc/images/pfb_lane_routed.png" width="330" alt="routed lane, run L6">

*Left, the top routed on its L (run T9, commit aa0400f), drawn as cell outlines with its
clock trunks over them: clk_core red, clk_half blue, clk_adc yellow, from the clock unit at
the notch's east face to a buffer beside each lane pin and to the taps of the spine, the east
strip and the north arm. The lane column stands on the east edge, lane 0 north, the spine with
the skew-line SRAMs west of it, the notch at the south-west. Right, one lane routed (run L6,
commit 0f566fe), 126.6 x 85.6 um.*

## Status

The **lane is signed off**: `signoff run signoff/pfb_lane.toml` gave SIGNOFF PASS on run L6
(commit 0f566fe, views as of ed21b03). Run L7 (commit 3c76cd6) rebuilt the lane from its
placement and came out identical to L6, byte for byte, and its own sign-off run on the
rewritten GDS gave SIGNOFF PASS again (27 passed). The **top is
not signed off**: run T9 (commits c4c2da8 to aa0400f) is routed to GDS with the new clock
structure and was judged by the sign-off command and the own checks, with
the misses listed below and in `signoff/pending`. Records are in `runs/`, and the sign-off
command's figures in `runs/signoff.csv`.

RTL freeze: the RTL is frozen as of commit db5d534 and has not changed since.

| target | specification | measured | run, commit |
|---|---|---|---|
| samples per valid cycle, each lane | 2.0 | 2.0 at both levels | sign-off bench, L6 and T9 |
| correction latency at the ports | at most 20 core cycles | 20 at rate 0xFFFF, 18 at rate 0 | top bench `latency`, 22ea13e |
| lane setup at SS (sign-off) | met | +12.6 ps func, +3,241 ps shift | L6, 0f566fe |
| lane hold at SS / TT / FF (sign-off) | met | +38.7 / +22.9 / +10.0 ps | L6 |
| top setup, every corner and mode (sign-off) | met | met | T9, aa0400f |
| top hold at SS / TT / FF, func (sign-off) | met | met at SS and TT; -9.8 ps at FF on 14 of 17,617 endpoints | T9 |
| top hold at SS / TT / FF, shift (sign-off) | met | -77 / -64 / -63 ps, ingest clk_adc to clk_core flops (135 to 185 endpoints) | T9 |
| flat hold at TT, both modes | met | func +2.8 ps; shift -64.5 ps (134 endpoints, the same ingest paths) | T9 with L6 in every lane, `make flat-timing` |
| skew within a lane | 80 ps (50 budgeted) | 30.6 ps clk_core, 3.9 ps clk_half at SS | L6, own clock report |
| skew across a domain | 100 ps | 66.9 ps clk_core, 80.3 ps clk_half at SS | T9, own clock report (SPEF) |
| insertion at the flops | 600 ps clk_core, 710 ps clk_half, 350 ps clk_adc | 535, 584 and 236 ps at SS | T9, own clock report |
| top trunk to the lane pins | at most 330 ps, pins within 10 ps | 301 to 312 ps at SS; clk_core pins within 10.9 ps (SS) and 9.5 ps (TT); clk_half pins within 27.8 ps | T9, own clock report |
| clk_half against clk_core at the lane pins | within 30 ps | -0.3 to 6.3 ps at every corner, less at FF than at SS | T9, own clock report |
| top flops against the lanes' mean arrival | within 20 ps | -11.9 to +53.3 ps clk_core, -11.8 to +67.1 ps clk_half at SS | T9, own clock report |
| SRAM clock tap lead | at most 35 ps | 19.5 to 30.5 ps at SS | T9, own clock report |
| hold buffers | under 8% of cell area, each level | lane 4.46% (scan 2.24%); top 4.35% (scan 3.33%) | L6; T9 |
| SLVT share of cells | at most 28% | lane 11.0%; top 17.2% | L6, T9 |
| lane outline | 3:2 at 58%, M1 to M6, frozen 10,850 um2 at most | die 126.576 x 85.590 um (10,833.6 um2) | L6 |
| top outline | channels at most 12 um, M1 to M7, frozen 174,200 um2 at most | L in 223.344 x 779.760 um (174,155 um2), 4.3 um between lanes | T9 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.40%; top not computed by the recorded run; 0.40% VDD, 0.38% VSS on a copy with the held cells on the supply | L6; T9 |
| DRC, LVS | clean | clean at both levels (at the top the command ran the deck on 359 of the die's 1,794 windows) | L6; T9 |
| mutants | 26 of 30, 14 of 20 in control | lane 30/30 and 20/20; top 29/30 and 20/20, the survivor proven equivalent under the specification's clocks (`formal/`) | L6; CI on 31618c9 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.8% and 99.7% | L6, T9 |
| scan shift through every chain | every chain | lane 2 of 2; top 15 of 16, chain 0 fails | L6; T9, `make scan-shift-top` |
| cells | plan: lane about 41,500, top about 41,000 of its own | lane 41,501 synthesized, 44,748 routed; top 41,073 synthesized, 47,637 routed | L6, T9 |
| CI | about 20 minutes | 851 s with the package install, from an empty HOME | this machine, d4da08e |

Closed:
- The lane: every sign-off check (run L6, 27 passed), and the own checks on its routed
  database: clock report, hold buffers by cause, cell mix, flat timing of the lane alone, the
  scan shift through both chains.
- The top's clock structure (`flow/pfb_top/clock_trunk.tcl`, `runs/T8.rst`, `runs/T9.rst`):
  matched clk_core and clk_half trunks along the lane column with a buffer beside each lane
  pin, taps for the spine, the east strip, the north arm and the SRAMs at each leaf, padded
  to the lanes' mean arrival, and clk_adc taps behind a root buffer at its port. On run T9
  the trunk, domain skew, insertion, clk_half offset and SRAM lead meet their targets at SS,
  TT and FF on the extracted wires. The tree builder's cloning of a root with distant sink
  clusters, which left run T7's ingest on one net, is now caught by a check after the tree.
- Hold repair that sees setup: sessions of one corner each, the fast one alternating with the
  slow one, since two corners in one session mix clk_half's latency up to the divider. Run
  T9 needed 3,037 hold buffers against T7's 6,607, and the top's hold buffers are 4.35% of
  its cell area. The hold-buffer report puts every buffer under a named reason.
- Flat timing of the whole hierarchy reads every lane's SPEF on its instance (the second
  read of the top's SPEF had left 2,843 drivers partly annotated) and reports SS, TT and FF
  in both modes. Flat hold at TT passes in `func` on run T9.
- At the top, on run T9, the sign-off command passes placement, size, design, structure,
  bench, parasitics, corners, coverage, macros, equiv, gatesim, power, exceptions,
  constrained, sdc, LVS, DRC, routing, mutants, rtl and the outline goals (22 passed). The
  clocks check fails only on the pending row of run T7, which is now removed.
- The ingest's surviving mutant is proven equivalent under the specification's clock ratio
  and reset lengths (`make ingest-proof`, with runs that must find a counterexample once
  `clk_core` may stall).
- The outlines are fixed figures in the floorplan scripts, at the frozen areas.
- CI runs its checks in three groups side by side: 851 s with the package install.

Open (`signoff/pending`; the top is not signed off):
- Run T9's sign-off misses, each with its fix in the flow since, not yet run:
  - hold in shift mode (-77 ps at SS, 135 endpoints), on the ingest's paths from clk_adc to
    clk_core flops, which only shift mode times; the repair sessions now include the shift
    constraints;
  - hold in `func` at FF, -9.8 ps on 14 endpoints, from the DFT into the skew lines;
  - grid and IR drop: 249 trunk and pad cells stayed off the supply nets because
    `global_connect` skips held cells, so the command could not count their current;
    the scripts now connect them before holding them. On a copy of run T9's database with those cells connected and nothing else changed, the sign-off command's grid check passes and its IR check reads 0.40% on VDD and 0.38% on VSS.
  - slew: 127 pins over 320 ps at SS, on data nets after routing and on scan_mode at the
    adc mux; the slow-corner sessions now repair slew with scan_mode lifted from its case
    analysis;
  - port buffers on scan_out and scan_clk, which the stitch had left out; the top's stitch
    now adds them;
  - crossings: a lockup latch behind the ADC reset synchronizer's first stage, and a listed
    crossing to scan_out that no longer exists; the stitch and the configuration are fixed.
- Own clock targets still missed on run T9: clk_half lane pins within 27.8 ps (10 allowed)
  and clk_core within 10.9 ps at SS, and the latest top flops up to 53 ps (clk_core) and
  67 ps (clk_half) after the lanes' mean arrival, against 20 ps. The taps' means are
  balanced; the tails come from the spread inside the larger region trees, and the lane pins
  from routing that the balance at the tree stage does not see.
- The functional SDC gives the lockup latches no hold check (line 92). The sign-off command
  asks for the project's proof or assertion of that false path inside one clock; there is
  none yet beyond the stitch's own check that each latch drives exactly one SI pin.
- The lane's clk_half reaches its flops 20 to 27 ps after clk_core. Run L7 showed the cause:
  the balance at the tree stage uses estimated wires, which overstate the large clk_core
  tree by 34 ps and the small clk_half tree by 9 ps. The lane's own timing covers it.
- Scan shift on run T9: chain 0 does not shift as its chain file says (its stream fits one
  cycle fewer, inverted); the other 15 chains pass. The cause is not yet known.
- The top was not rebuilt from a clean checkout in one `make signoff`, and `make handoff`
  has not run. Run T9's placement and tree used the lane views of run L6, which L7
  reproduced; its globally routed database was given the trunk's spacing rule by
  `flow/pfb_top/trunk_spacing.tcl` before detailed routing (`runs/T9.rst`).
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
| `make top-place`, `make top-final` | the top through placement, and to GDS, on the lane's views |
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on each, and the own checks; it takes hours |
| `make own-checks` | clock report, hold buffers by cause, cell mix, flat timing in sta, four-state run, scan shift through every chain |
| `make ingest-proof`, `make ingest-proof-bad` | the formal proof that the ingest's surviving mutant is equivalent under the specification's clocks and resets (about 20 minutes), and its runs that must find a counterexample |
| `make own-checks-bad` | each own check on a bad input, where it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |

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

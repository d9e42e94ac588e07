#!/usr/bin/env python3
# Run as: openroad -python -exit -no_splash scripts/clock_report.py --level LEVEL --corner SS|TT|FF ...
import re
import statistics
import sys
import tempfile
import tomllib
from pathlib import Path

from report_session import arguments, fail, open_design, parasitics_note, tcl, write_report

# STA QUERIES
# Arrivals are the midpoint of the early and late arrival, so the 5% derates of the SDC
# cancel and every figure is the nominal tree. Each line gives the pin, its instance, the
# clocks that reach it, the active edge and the nominal arrival less that edge's time.
QUERIES = r"""
proc clock_report_edge {pin} {
    global clock_report_edges
    set lib_cell [get_lib_cells -of_objects [$pin instance]]
    set key "[get_name $lib_cell]/[$pin port_name]"
    if {![info exists clock_report_edges($key)]} {
        set edge ""
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
            if {[[$arc_set from] name] ne [$pin port_name]} continue
            set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        }
        set clock_report_edges($key) $edge
    }
    return $clock_report_edges($key)
}

proc clock_report_line {pin edge {label ""}} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set offset 0.0
    if {[llength $clocks] == 1} {
        set offset [sta::time_sta_ui [[sta::find_clock [lindex $clocks 0]] time $edge]]
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set arrival [expr {($early + $late) / 2.0 - $offset}]
    set instance [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    return [join [list [get_full_name $pin] $instance [join $clocks ,] [expr {$label eq "" ? $edge : $label}] $arrival] \t]
}

proc clock_report_sinks {path} {
    set out [open $path w]
    foreach pin [all_registers -clock_pins] {
        set edge [clock_report_edge $pin]
        if {$edge eq ""} {
            puts $out [clock_report_line $pin rise none]
        } else {
            puts $out [clock_report_line $pin $edge]
        }
    }
    close $out
}

proc clock_report_pins {names path} {
    set out [open $path w]
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name"
        }
        puts $out [clock_report_line $pin rise]
    }
    close $out
}

proc clock_report_macro_clocks {instances path} {
    set out [open $path w]
    foreach instance $instances {
        foreach pin [get_pins -of_objects [sta::find_instance $instance]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                puts $out [clock_report_line $pin rise]
            }
        }
    }
    close $out
}

proc clock_report_clocks {path} {
    set out [open $path w]
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] {get_full_name $source}]
        puts $out [join [list [get_name $clock] [get_property $clock is_generated] [join $sources " "]] \t]
    }
    close $out
}
"""


def read_table(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line from the timer: {line!r}")
        name, instance, clocks, edge, arrival = fields
        rows.append({"pin": name, "instance": instance, "clocks": clocks.split(",") if clocks and clocks != "-" else [],
                     "edge": edge, "arrival": float(arrival)})
    return rows


# The lane's own insertion (min, mean, max) by clock, from its report at the same corner.
def lane_figures(path, corner):
    if not Path(path).is_file():
        return None
    figures = {}
    text = Path(path).read_text()
    if f"corner {corner}," not in text.splitlines()[0]:
        fail(f"{path} is not a report at corner {corner}")
    for match in re.finditer(r"^(\S+)\s+insertion (min|mean|max)\s+(-?\d+\.\d+)", text, re.M):
        figures.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    return figures


parser = arguments("Clock insertion, skew and the top's trunk against the specification's budgets, at one corner.")
parser.add_argument("--lane-report", help="the lane's clock report at the same corner (top only)")
args = parser.parse_args()
with open(args.targets, "rb") as handle:
    targets = tomllib.load(handle)[args.level]["clock"]

tech, design = open_design(args)
block = design.getBlock()
tcl(design, QUERIES)
scratch = Path(tempfile.mkdtemp(prefix="clock_report_"))

# REGISTER SINKS
# Macros are not sinks of the register tree. Cells whose clock pin has no clock-to-output
# or enable arc (clock gates, the divider's gate) are part of the tree.
macro_names = {inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
tcl(design, f"clock_report_sinks {scratch / 'sinks.txt'}")
sinks = [row for row in read_table(scratch / "sinks.txt") if row["instance"] not in macro_names]
tree_cells = [row for row in sinks if row["edge"] == "none"]
sinks = [row for row in sinks if row["edge"] != "none"]
unclocked = [row["pin"] for row in sinks if len(row["clocks"]) != 1]
sinks = [row for row in sinks if len(row["clocks"]) == 1]

# ROOT OFFSET
# Insertion counts from the clock's arrival at the first cells after the level's clock pin.
# That leaves out the source latency of a port clock (the lane's clk_half window) and the
# SDC's driving cell at the port, whose delay at the top is part of the trunk's arrival at
# the lane pin. A generated clock counts from its master's pin.
tcl(design, f"clock_report_clocks {scratch / 'clocks.txt'}")
tcl(design, f"write_sdc {scratch / 'constraints.sdc'}")
masters = dict(re.findall(r"create_generated_clock -name (\S+) .*?-source \[get_ports \{?([^}\]\s]+)",
                          (scratch / "constraints.sdc").read_text()))
roots = {}
port_clocks = {}
generated = {}
for line in (scratch / "clocks.txt").read_text().splitlines():
    clock, is_generated, sources = line.split("\t")
    if is_generated == "1":
        generated[clock] = masters.get(clock)
        continue
    loads = []
    for port in sources.split():
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock {clock} has its source at {port}, which is no connected port")
        port_clocks[port] = clock
        loads += [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                  for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    if not loads:
        fail(f"the port of clock {clock} drives no cell")
    tcl(design, f"clock_report_pins {{{' '.join(loads)}}} {scratch / 'roots.txt'}")
    roots[clock] = statistics.fmean(entry["arrival"] for entry in read_table(scratch / "roots.txt"))
for clock, port in generated.items():
    if port not in port_clocks:
        fail(f"no master clock found for the generated clock {clock}")
    roots[clock] = roots[port_clocks[port]]

by_clock = {}
sink_pins = {}
for sink in sinks:
    clock = sink["clocks"][0]
    by_clock.setdefault(clock, []).append(sink["arrival"] - roots[clock])
    sink_pins.setdefault(clock, []).append(sink["pin"])

lines = [f"{args.level} clock report, corner {args.corner}, {args.database}",
         f"Constraints {args.sdc} read after the tree, clocks propagated, {parasitics_note(args)}.",
         "Arrivals are nominal (midpoint of early and late) and count from the clock pin, without the SDC's driving cell.",
         ""]
table = [f"{'clock':<10} {'figure':<36} {'ps':>8}  {'budget':<22} result"]
failures = []


def row(clock, figure, value, budget="", ok=None):
    result = "" if ok is None else ("PASS" if ok else "FAIL")
    if ok is False:
        failures.append(f"{clock} {figure}")
    table.append(f"{clock:<10} {figure:<36} {value:>8.1f}  {budget:<22} {result}".rstrip())


def missing(clock, figure, reason):
    failures.append(f"{clock} {figure}")
    table.append(f"{clock:<10} {figure:<36} {'--':>8}  {reason:<22} FAIL")


if unclocked:
    missing("-", "registers with no clock or several", f"{len(unclocked)}, such as {unclocked[:3]}")
if not by_clock:
    missing("-", "register clock pins", "none found")

# INSERTION AND SKEW
insertion = {}
for clock in sorted(by_clock):
    values = by_clock[clock]
    insertion[clock] = (min(values), statistics.fmean(values), max(values))
    low, mean, high = insertion[clock]
    table.append(f"{clock:<10} {'register clock pins':<36} {len(values):>8}")
    row(clock, "SDC driving cell at the pin, left out", roots[clock])
    row(clock, "insertion min", low)
    if args.level == "pfb_lane":
        # One target for each corner and clock: the routed lane's figure that the top's
        # trunk is balanced to.
        target = targets["insertion_target_ps"][args.corner][clock]
        tolerance = targets["insertion_tolerance_ps"]
        row(clock, "insertion mean", mean, f"{target - tolerance:.0f} to {target + tolerance:.0f}",
            abs(mean - target) <= tolerance)
        row(clock, "insertion max", high)
    else:
        row(clock, "insertion mean", mean)
        limit = targets["insertion_ps"].get(clock)
        if limit is None:
            row(clock, "insertion max", high)
        else:
            row(clock, "insertion max", high, f"<= {limit:.0f}", high <= limit)
    row(clock, "skew", high - low, f"<= {targets['skew_ps']:.0f}", high - low <= targets["skew_ps"])

# TOP TRUNK, LANE PINS AND SRAM TAP
if args.level == "pfb_top":
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "pfb_lane"),
                   key=lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())])
    if len(lanes) != 8:
        missing("-", "lane instances", f"{len(lanes)} found, 8 planned")
    names = [f"{inst.getName()}/{pin}" for inst in lanes for pin in ("clk_core", "clk_half")]
    tcl(design, f"clock_report_pins {{{' '.join(names)}}} {scratch / 'lane_pins.txt'}")
    lane_pins = {}
    for entry in read_table(scratch / "lane_pins.txt"):
        if len(entry["clocks"]) != 1:
            missing("-", f"arrival at {entry['pin']}", "no single clock")
            continue
        clock = entry["clocks"][0]
        lane_pins.setdefault(clock, {})[entry["pin"].rsplit("/", 1)[0]] = entry["arrival"] - roots[clock]

    for clock in ("clk_core", "clk_half"):
        arrivals = lane_pins.get(clock, {})
        if not arrivals or len(arrivals) != len(lanes):
            missing(clock, "arrival at the lane pins", f"{len(arrivals)} of {len(lanes)}")
            continue
        for lane, value in arrivals.items():
            if clock == "clk_core":
                row(clock, f"trunk to {lane}", value, f"<= {targets['trunk_ps']:.0f}", value <= targets["trunk_ps"])
            else:
                row(clock, f"trunk to {lane}", value)
        spread = max(arrivals.values()) - min(arrivals.values())
        row(clock, "spread of the lane pins", spread, f"<= {targets['lane_pin_spread_ps']:.0f}",
            spread <= targets["lane_pin_spread_ps"])

    core_pins = lane_pins.get("clk_core", {})
    half_pins = lane_pins.get("clk_half", {})
    for inst in lanes:
        lane = inst.getName()
        if lane in core_pins and lane in half_pins:
            offset = half_pins[lane] - core_pins[lane]
            row("clk_half", f"minus clk_core at {lane}", offset, f"within +-{targets['half_offset_ps']:.0f}",
                abs(offset) <= targets["half_offset_ps"])

    # Lanes' mean arrival: each lane pin plus the lane's own mean insertion at this corner.
    lane_own = lane_figures(args.lane_report, args.corner) if args.lane_report else None
    if lane_own is None:
        missing("-", "lanes' mean arrival", f"no lane report {args.lane_report}")
    else:
        lines.append(f"Lanes' own insertion from {args.lane_report}.")
        for clock in ("clk_core", "clk_half"):
            arrivals = lane_pins.get(clock, {})
            if clock not in lane_own or not arrivals or clock not in by_clock:
                missing(clock, "top flops against the lanes' mean", "no lane figures")
                continue
            lanes_mean = statistics.fmean(arrivals.values()) + lane_own[clock]["mean"]
            row(clock, "lanes' mean arrival", lanes_mean)
            early = min(by_clock[clock]) - lanes_mean
            late = max(by_clock[clock]) - lanes_mean
            limit = targets["lane_mean_offset_ps"]
            row(clock, "earliest top flop against it", early, f"within +-{limit:.0f}", abs(early) <= limit)
            table.append(f"{'':<10} {'  at ' + sink_pins[clock][by_clock[clock].index(min(by_clock[clock]))]}")
            row(clock, "latest top flop against it", late, f"within +-{limit:.0f}", abs(late) <= limit)
            table.append(f"{'':<10} {'  at ' + sink_pins[clock][by_clock[clock].index(max(by_clock[clock]))]}")

            # Domain skew from the lanes' own spread around their pins and the top's flops.
            lane_low = min(arrivals.values()) + lane_own[clock]["min"]
            lane_high = max(arrivals.values()) + lane_own[clock]["max"]
            domain_low = min(lane_low, min(by_clock[clock]))
            domain_high = max(lane_high, max(by_clock[clock]))
            row(clock, "domain skew, lanes and top flops", domain_high - domain_low,
                f"<= {targets['skew_ps']:.0f}", domain_high - domain_low <= targets["skew_ps"])
            limit = targets["insertion_ps"][clock]
            row(clock, "insertion max at lane flops", lane_high, f"<= {limit:.0f}", lane_high <= limit)

    # SRAM clock pins against the mean of the top's own register tree on the same clock.
    srams = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() != "pfb_lane"]
    tcl(design, f"clock_report_macro_clocks {{{' '.join(srams)}}} {scratch / 'sram_pins.txt'}")
    sram_pins = read_table(scratch / "sram_pins.txt")
    if not sram_pins:
        missing("-", "SRAM clock pins", f"none found on {len(srams)} SRAMs")
    leads = []
    for entry in sram_pins:
        if len(entry["clocks"]) != 1 or entry["clocks"][0] not in insertion:
            missing("-", f"arrival at {entry['pin']}", "no single register clock")
            continue
        clock = entry["clocks"][0]
        leads.append((insertion[clock][1] - (entry["arrival"] - roots[clock]), entry["pin"]))
    if leads:
        lead, pin = max(leads)
        row("-", "largest SRAM clock lead", lead, f"<= {targets['sram_lead_ps']:.0f}", lead <= targets["sram_lead_ps"])
        table.append(f"{'':<10} {'  at ' + pin}")
        lead, pin = min(leads)
        row("-", "smallest SRAM clock lead", lead, f">= {targets['sram_lead_min_ps']:.0f}",
            lead >= targets["sram_lead_min_ps"])
        table.append(f"{'':<10} {'  at ' + pin}")

lines += table
lines.append("")
if tree_cells:
    lines.append(f"{len(tree_cells)} register-like cells with no clock-to-output arc (clock gates) are counted as tree, not sinks.")
lines.append(f"{len(failures)} clock figures missed or not computed" + (f": {', '.join(failures)}" if failures else ""))
write_report(args.report, lines)
sys.exit(1 if failures else 0)

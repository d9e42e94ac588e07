#!/usr/bin/env python3
# Run as: openroad -python -exit -no_splash scripts/hold_buffers.py --level LEVEL --corner FF ...
import re
import sys
import tempfile
import tomllib
from collections import Counter
from pathlib import Path

from report_session import arguments, fail, open_design, parasitics_note, tcl, write_report

# Causes of the hold budget first, then the further reasons
BUDGET_CAUSES = ("scan", "macro pin", "lane boundary", "domain crossing")
SYNC_FIRST_STAGE = re.compile(r"(^|/)sync_q\\?\[\d+\\?\]")
NAMED_REASONS = ("scan, upstream", "macro pin, upstream", "top-level port", "reset distribution",
                 "shift mode only")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER")

# STA QUERIES
# The worst hold path through each load pin of a chain: its startpoint, the startpoint's
# instance, the launch and capture clocks and the endpoint.
QUERIES = r"""
proc hold_worst_path {option pin} {
    set worst ""
    foreach path [find_timing_paths -path_delay min $option $pin -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc hold_paths {in_path out_path} {
    set in [open $in_path]
    set out [open $out_path w]
    while {[gets $in name] >= 0} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "no pin $name" }

        # A search to an endpoint is much faster than one through a pin.
        set worst [hold_worst_path -to $pin]
        if {$worst eq ""} { set worst [hold_worst_path -through $pin] }
        if {$worst eq ""} {
            puts $out [join [list $name - - - - - - -] \t]
            continue
        }
        set start [get_property $worst startpoint]
        set end [get_property $worst endpoint]
        set start_clock [get_property $worst startpoint_clock]
        set end_clock [get_property $worst endpoint_clock]
        puts $out [join [list $name \
            [expr {[$start is_top_level_port] ? "-" : [get_full_name [$start instance]]}] [$start is_top_level_port] \
            [expr {[$end is_top_level_port] ? "-" : [get_full_name [$end instance]]}] [$end is_top_level_port] \
            [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [get_full_name $end]] \t]
    }
    close $in
    close $out
}
"""


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def pin_name(term):
    if hasattr(term, "getInst"):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


parser = arguments("Hold buffers as a share of standard-cell area, and by cause.")
args = parser.parse_args()
with open(args.targets, "rb") as handle:
    limit = tomllib.load(handle)[args.level]["hold_buffer_pct"]

tech, design = open_design(args)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl(design, QUERIES)
clocks = tcl(design, "join [lmap clock [all_clocks] {get_name $clock}]").split()
CAUSES = (*BUDGET_CAUSES, *NAMED_REASONS, *(f"one clock, {clock}" for clock in clocks), "unclassified")

# HOLD BUFFERS
# repair_timing -hold names its buffers hold<N>. The resizer's other buffers (rebuffer,
# split, input, output and so on) are counted by name for the record but are not hold buffers.
cell_area = 0.0
holds = {}
other_names = Counter()
wrong = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL:
        continue
    cell_area += area(master)
    leaf = inst.getName().rsplit("/", 1)[-1]
    if re.fullmatch(r"hold\d+", leaf):
        if design.isBuffer(master):
            holds[inst.getName()] = inst
        else:
            wrong.append(inst.getName())
    elif design.isBuffer(master) and (match := re.fullmatch(r"([a-z_]+?)_?\d+", leaf)):
        other_names[match.group(1)] += 1

if wrong:
    fail(f"{len(wrong)} instances named hold<N> are not buffers, such as {wrong[:3]}")


def signal_terms(inst):
    source = sink = None
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal():
            source = iterm
        elif iterm.isOutputSignal():
            sink = iterm
    return source, sink


# CHAINS
# A chain is every hold buffer reached from one driving net. Its loads are the pins beyond
# its last buffers.
chains = []
seen = set()
for name, inst in holds.items():
    if name in seen:
        continue
    root = inst
    while True:
        source, _ = signal_terms(root)
        upstream = driver(source.getNet()) if source and source.getNet() else None
        if upstream is not None and hasattr(upstream, "getInst") and upstream.getInst().getName() in holds:
            root = upstream.getInst()
        else:
            break
    source, _ = signal_terms(root)
    chain = {"driver": driver(source.getNet()), "buffers": [], "loads": [], "served": {}}
    children = {}
    order = []
    stack = [root]
    while stack:
        buffer = stack.pop()
        if buffer.getName() in seen:
            continue
        seen.add(buffer.getName())
        order.append(buffer)
        _, output = signal_terms(buffer)
        if output is None or output.getNet() is None:
            fail(f"hold buffer {buffer.getName()} drives nothing")
        net = output.getNet()
        children[buffer.getName()] = []
        chain["served"][buffer.getName()] = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getInst().getName() in holds:
                stack.append(iterm.getInst())
                children[buffer.getName()].append(iterm.getInst().getName())
            else:
                chain["served"][buffer.getName()].append(iterm)
        chain["served"][buffer.getName()] += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        chain["loads"] += chain["served"][buffer.getName()]
    chain["buffers"] = order

    # Every buffer serves the loads of the buffers behind it too.
    for buffer in reversed(order):
        for child in children[buffer.getName()]:
            chain["served"][buffer.getName()] += chain["served"][child]
    if not chain["loads"]:
        fail(f"the hold buffers after {root.getName()} reach no load")
    chains.append(chain)

# WORST HOLD PATHS
scratch = Path(tempfile.mkdtemp(prefix="hold_buffers_"))
load_names = sorted({pin_name(load) for chain in chains for load in chain["loads"]})
(scratch / "loads.txt").write_text("".join(f"{name}\n" for name in load_names))
tcl(design, f"hold_paths {scratch / 'loads.txt'} {scratch / 'paths.txt'}")
paths = {}
for line in (scratch / "paths.txt").read_text().splitlines():
    fields = line.split("\t")
    if len(fields) != 8:
        fail(f"unparsed line from the timer: {line!r}")
    paths[fields[0]] = dict(zip(("start_instance", "start_port", "end_instance", "end_port", "start_clock", "end_clock", "end"),
                                fields[1:]))
if set(paths) != set(load_names):
    fail(f"the timer answered for {len(paths)} of {len(load_names)} load pins")

# CAUSES
lanes = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "pfb_lane"}
srams = {inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in lanes}


def on_lane(term):
    return term is not None and hasattr(term, "getInst") and term.getInst().getName() in lanes


def is_port(term):
    return term is not None and not hasattr(term, "getInst")


def scan_input(instance, pin):
    return pin == "SI" or (pin == "D" and instance.startswith("scan_lockup_"))


# Each load gets the first cause that fits, in the order of CAUSES. A buffer that serves
# loads of several causes takes the first of theirs, and a chain the first of all its loads.
def load_cause(chain, load):
    path = paths[pin_name(load)]
    if not is_port(load):
        if scan_input(load.getInst().getName(), load.getMTerm().getName()):
            return "scan"
        if load.getInst().getName() in srams:
            return "macro pin"
    if args.level == "pfb_top":
        if on_lane(chain["driver"]) or on_lane(load) or path["start_instance"] in lanes or path["end_instance"] in lanes:
            return "lane boundary"
    elif is_port(chain["driver"]) or is_port(load) or path["start_port"] == "1" or path["end_port"] == "1":
        return "lane boundary"
    if path["end"] == "-":
        # With no hold check in func, the buffer was placed by the shift mode's repair, where
        # one scan clock drives every tree: at a synchronizer's first stage on a crossing,
        # elsewhere on a path between domains that func leaves without a hold check.
        if not is_port(load) and SYNC_FIRST_STAGE.search(load.getInst().getName()):
            return "domain crossing"
        return "shift mode only"
    if path["start_clock"] != path["end_clock"]:
        return "domain crossing"

    # Further reasons. Reset registers are known only by name.
    if path["end_port"] == "0" and scan_input(path["end_instance"], path["end"].rsplit("/", 1)[-1]):
        return "scan, upstream"
    if path["end_instance"] in srams:
        return "macro pin, upstream"
    if path["start_port"] == "1" or path["end_port"] == "1":
        return "top-level port"
    if "reset" in path["start_instance"]:
        return "reset distribution"
    if path["start_clock"] in clocks:
        return f"one clock, {path['start_clock']}"
    return "unclassified"


def driver_name(chain):
    return pin_name(chain["driver"]) if chain["driver"] else "undriven"


def first(causes):
    return min(causes, key=CAUSES.index)


summary = {name: {"chains": 0, "buffers": 0, "area": 0.0, "example": None} for name in CAUSES}
unclassified = []
for chain in chains:
    causes = {id(load): load_cause(chain, load) for load in chain["loads"]}
    chain_cause = first(causes.values())
    entry = summary[chain_cause]
    entry["chains"] += 1
    if entry["example"] is None or len(chain["buffers"]) > entry["example"][0]:
        loads = ", ".join(pin_name(load) for load in chain["loads"][:2])
        entry["example"] = (len(chain["buffers"]), f"{driver_name(chain)} -> {loads}")
    buffer_causes = [first(causes[id(load)] for load in chain["served"][buffer.getName()]) for buffer in chain["buffers"]]
    for buffer, buffer_cause in zip(chain["buffers"], buffer_causes):
        entry = summary[buffer_cause]
        entry["buffers"] += 1
        entry["area"] += area(buffer.getMaster())
    if "unclassified" in buffer_causes:
        unclassified.append((chain, causes))


# REPORT
hold_area = sum(entry["area"] for entry in summary.values())
share = 100 * hold_area / cell_area if cell_area else 0.0
lines = [f"{args.level} hold buffers, {args.database}",
         f"Constraints {args.sdc} at corner {args.corner}, {parasitics_note(args)}, for the launch and capture clocks.",
         f"Standard-cell area {cell_area:,.1f} um2 (no taps, fill, decap or macros).",
         f"Hold buffers are the {len(holds):,} buffers named hold<N>. A chain counts under the first cause",
         "of any of its loads, a buffer under the first cause of the loads behind it. The first four",
         "causes are those of the specification's hold budget. Below them, an upstream load is logic in",
         "front of the scan input or SRAM pin where its worst hold path ends, shift mode only is a load",
         "that these constraints leave without a hold check, and one clock is a path between two",
         "registers of the level on the same clock.",
         "",
         f"{'cause':<24} {'chains':>7} {'buffers':>8} {'area um2':>9} {'share':>7}"]
for name in CAUSES:
    entry = summary[name]
    lines.append(f"{name:<24} {entry['chains']:>7,} {entry['buffers']:>8,} {entry['area']:>9.1f} "
                 f"{100 * entry['area'] / cell_area if cell_area else 0.0:>6.2f}%")
lines.append(f"{'total':<24} {len(chains):>7,} {len(holds):>8,} {hold_area:>9.1f} {share:>6.2f}%")
lines.append("")
lines.append("Longest chain by cause:")
for name in CAUSES:
    if summary[name]["example"]:
        count, text = summary[name]["example"]
        lines.append(f"  {name}: {count} buffers, {text}")
lines.append("Other buffers by name, not counted: " + (", ".join(f"{name} {count}" for name, count in other_names.most_common()) or "none"))
lines.append("")

# UNCLASSIFIED CHAINS
if unclassified:
    lines.append("Chains with buffers that fit no cause, each load with its cause or worst hold path:")
    for chain, causes in unclassified:
        lines.append(f"  {driver_name(chain)}, {len(chain['buffers'])} buffers: "
                     + " ".join(buffer.getName() for buffer in chain["buffers"]))
        for load in chain["loads"]:
            path = paths[pin_name(load)]
            if causes[id(load)] != "unclassified":
                lines.append(f"    {pin_name(load)}: {causes[id(load)]}")
            elif path["end"] == "-":
                lines.append(f"    {pin_name(load)}: no timed path")
            else:
                start = "port" if path["start_port"] == "1" else path["start_instance"]
                lines.append(f"    {pin_name(load)}: from {start} ({path['start_clock']}) to {path['end']} ({path['end_clock']})")
    lines.append("")

failures = []
if cell_area <= 0:
    failures.append("no standard cells")
if summary["unclassified"]["buffers"]:
    failures.append(f"{summary['unclassified']['buffers']} buffers fit no cause (chains listed above)")
ok = cell_area > 0 and share < limit
if not ok:
    failures.append("share")
lines.append(f"{'PASS' if ok else 'FAIL'} hold buffers {share:.2f}% of standard-cell area, limit under {limit:.1f}%")
lines.append(f"{len(failures)} hold buffer figures missed or not computed" + (f": {', '.join(failures)}" if failures else ""))
write_report(args.report, lines)
sys.exit(1 if failures else 0)

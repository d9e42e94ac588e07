"""Where the detailed router spends its passes, from its log and its per-pass violation reports.

The top's detailed routing runs with -drc_report_iter_step 1 (flow/pfb_top/flow.mk), so the
router writes its violations after each pass from the first on (none after pass 0), to
REPORT-N.rpt beside its final REPORT. For each pass this script gives the elapsed and CPU
time and the violation count from the log, then counts the violations of each per-pass
report by where they stand:

- on a hard macro's footprint (a lane or an SRAM, from the DEF's placement and the LEF's
  size), by the macro's instance name;
- elsewhere, by the unit of the standard cells nearest the violation: the first level of
  their instance names (u_ingest, u_config, ...), with the top's own clock cells as
  "top clock tree" and its other top-level cells (port, hold and repair buffers) as "top
  buffers". Fill, tap and end cells are left out of that search.

Every line of a report must parse, and every pass in the log must have its time and count;
otherwise the script stops with an error.

Usage: python3 scripts/drt_passes.py --log LOG --report REPORT --def DEF --lef LEF [--lef ...]
       [--passes N] [--out FILE]
"""

import argparse
import collections
import math
import os
import re
import sys

PASS_START = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) (.+) iteration\.")
STEP_START = re.compile(r"\[INFO DRT-01(?:65|81)\] Start (pin access|track assignment)\.")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
TIMES = re.compile(r"\[INFO DRT-0267\] cpu time = (\d+):(\d\d):(\d\d), elapsed time = (\d+):(\d\d):(\d\d), "
                   r"memory = ([\d.]+) \(MB\), peak = ([\d.]+) \(MB\)")
PROGRESS = re.compile(r"^\s*Completing (\d+)% with (\d+) violations\.")
PROGRESS_TIME = re.compile(r"^\s*elapsed time = (\d+):(\d\d):(\d\d), memory")
SKIPPED_CELLS = re.compile(r"^(FILLER|TAP_|PHY_EDGE_ROW)")
GRID_UM = 2.0
BAND_UM = 60.0


def seconds(hours, minutes, secs):
    return int(hours) * 3600 + int(minutes) * 60 + int(secs)


def read_log(path):
    """Returns the steps before routing, {name: (elapsed_s, cpu_s)}, and a list of passes:
    {index, kind, violations, cpu_s, elapsed_s, peak_mb, progress}."""
    passes = []
    steps = {}
    step = None
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        begun = STEP_START.search(line)
        if begun:
            step = begun.group(1)
            continue
        times = TIMES.search(line)
        if step and times:
            steps[step] = (seconds(*times.groups()[3:6]), seconds(*times.groups()[0:3]))
            step = None
            continue
        start = PASS_START.search(line)
        if start:
            current = {"index": int(start.group(1)), "kind": start.group(2), "progress": []}
            passes.append(current)
            continue
        if current is None:
            continue
        progress = PROGRESS.match(line)
        if progress:
            timing = PROGRESS_TIME.match(lines[number + 1]) if number + 1 < len(lines) else None
            if not timing:
                raise SystemExit(f"drt_passes: {path}:{number + 2}: no elapsed time after a progress line")
            current["progress"].append((int(progress.group(1)), int(progress.group(2)),
                                        seconds(*timing.groups())))
            continue
        count = VIOLATIONS.search(line)
        if count and "violations" not in current:
            current["violations"] = int(count.group(1))
            continue
        times = TIMES.search(line)
        if times and "violations" in current and "elapsed_s" not in current:
            current["cpu_s"] = seconds(*times.groups()[0:3])
            current["elapsed_s"] = seconds(*times.groups()[3:6])
            current["peak_mb"] = float(times.group(8))
            current = None
    if not passes:
        raise SystemExit(f"drt_passes: {path}: no detailed routing pass found")
    for entry in passes:
        for key in ("violations", "elapsed_s"):
            if key not in entry:
                raise SystemExit(f"drt_passes: {path}: pass {entry['index']} has no {key}")
    for name in ("pin access", "track assignment"):
        if name not in steps:
            raise SystemExit(f"drt_passes: {path}: no time for {name}")
    return steps, passes


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, sizes):
    """Returns (macros, cells): macros as [(name, x0, y0, x1, y1)] in um, cells as a grid of
    {(i, j): Counter(unit)}."""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    macros = []
    grid = collections.defaultdict(collections.Counter)
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                found = component.match(line)
                if not found:
                    continue  # an unplaced component has no location
                name, master, x, y, orient = found.groups()
                x, y = int(x) / units, int(y) / units
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, x, y, x + width, y + height))
                elif not SKIPPED_CELLS.match(name):
                    grid[(int(x // GRID_UM), int(y // GRID_UM))][unit_of(name)] += 1
    if units is None or not inside:
        raise SystemExit(f"drt_passes: {path}: no UNITS or COMPONENTS section")
    return macros, grid


def unit_of(name):
    if "/" in name:
        unit = name.split("/", 1)[0]
        return re.sub(r"\d+$", "N", unit) if unit.startswith(("u_skew", "u_lane")) else unit
    if re.match(r"^(clock_|clk|clkbuf|clknet|clkload)", name):
        return "top clock tree"
    return "top buffers"


def region(x, y, macros, grid):
    for name, x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return re.sub(r"\d+", "N", name) + " footprint"
    i, j = int(x // GRID_UM), int(y // GRID_UM)
    for ring in range(0, 6):
        found = collections.Counter()
        for di in range(-ring, ring + 1):
            for dj in range(-ring, ring + 1):
                if max(abs(di), abs(dj)) == ring:
                    found.update(grid.get((i + di, j + dj), {}))
        if found:
            return found.most_common(1)[0][0]
    return "no cell within 12 um"


def read_report(path, macros, grid):
    bbox = re.compile(r"^\s*bbox = \(\s*([\d.-]+),\s*([\d.-]+)\)\s*-\s*\(\s*([\d.-]+),\s*([\d.-]+)\)\s+on Layer (\S+)")
    by_region = collections.Counter()
    by_layer = collections.Counter()
    by_band = collections.Counter()
    kind = None
    total = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            if line.lstrip().startswith(("srcs:", "comment:")):
                continue
            found = bbox.match(line)
            if not found or kind is None:
                raise SystemExit(f"drt_passes: {path}:{number}: unparsed line: {line.rstrip()}")
            x0, y0, x1, y1 = (float(value) for value in found.groups()[0:4])
            by_region[region((x0 + x1) / 2, (y0 + y1) / 2, macros, grid)] += 1
            by_layer[found.group(5)] += 1
            by_band[int((y0 + y1) / 2 // BAND_UM)] += 1
            total += 1
            kind = None
    return total, by_region, by_layer, by_band


def clock(value):
    return f"{value // 60:d} min {value % 60:02d} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True, help="the router's final report; passes add -N.rpt")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--passes", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()

    steps, passes = read_log(args.log)
    sizes = read_lef_sizes(args.lef)
    if not sizes:
        raise SystemExit("drt_passes: no MACRO with a SIZE in the LEF files")
    macros, grid = read_def(args.def_file, sizes)
    cell_counts = collections.Counter()
    for counter in grid.values():
        cell_counts.update(counter)
    lines = [f"Detailed routing, from {args.log}", ""]
    for name, (elapsed, cpu) in steps.items():
        lines.append(f"{name}: {clock(elapsed)} elapsed, {clock(cpu)} cpu")
    lines += ["", "pass  kind            violations  elapsed        cpu            peak GB"]
    total_elapsed = 0
    for entry in passes:
        total_elapsed += entry["elapsed_s"]
        lines.append(f"{entry['index']:>4}  {entry['kind']:<14}  {entry['violations']:>10}  "
                     f"{clock(entry['elapsed_s']):<13}  {clock(entry['cpu_s']):<13}  "
                     f"{entry['peak_mb'] / 1024:.1f}")
    lines.append(f"all passes{'':>22}  {clock(total_elapsed)}")
    for entry in passes[:args.passes]:
        steps = entry["progress"]
        if steps:
            lines += ["", f"pass {entry['index']}: elapsed time at each tenth of the work (the slowest tenths first)"]
            previous = 0
            spans = []
            for percent, count, elapsed in steps:
                spans.append((elapsed - previous, percent, count))
                previous = elapsed
            for span, percent, count in sorted(spans, reverse=True)[:4]:
                lines.append(f"  {percent - 10:>3}-{percent:<3}%  {clock(span)}  ({count} violations so far)")
    for entry in passes[:args.passes]:
        # The report after pass N is REPORT-N.rpt; the router writes none after pass 0.
        if entry["index"] == 0:
            lines += ["", "pass 0: the router writes no violation report after it"]
            continue
        path = f"{args.report}-{entry['index']}.rpt"
        if not os.path.exists(path):
            raise SystemExit(f"drt_passes: no report {path} for pass {entry['index']}")
        total, by_region, by_layer, by_band = read_report(path, macros, grid)
        lines += ["", f"pass {entry['index']}: {total} violations in {path} (log: {entry['violations']})",
                  f"  {'where':<36} {'violations':>10}  {'share':>6}  {'cells':>7}  {'per 1000 cells':>14}"]
        for name, count in by_region.most_common(12):
            cells = cell_counts.get(name, 0)
            density = f"{1000.0 * count / cells:14.1f}" if cells else f"{'':>14}"
            lines.append(f"  {name:<36} {count:>10}  {100.0 * count / max(total, 1):5.1f}%  {cells:>7}  {density}")
        lines.append("  by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
        lines.append(f"  by height ({BAND_UM:.0f} um bands, the most first): " + ", ".join(
            f"{band * BAND_UM:.0f}-{(band + 1) * BAND_UM:.0f} um {count}" for band, count in by_band.most_common(6)))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

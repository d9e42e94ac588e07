#!/usr/bin/env python3
# Run as: openroad -python -exit -no_splash scripts/power_breakdown.py --level LEVEL --corner TT ...
import argparse
import csv
import functools
import gzip
import json
import re
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import report_session
from report_session import fail, open_design, parasitics_note, tcl, write_report

# UNITS
# Registers keep their RTL names through synthesis, so a register's unit is read from its
# name. The lane is flattened and its logic cells are named _N_, so each of them goes to the
# unit of the registers and ports that it feeds. The top keeps its modules, and a cell that
# the flow added outside them is placed the same way.
UNITS = {
    "pfb_lane": (
        ("u_farrow.u_first.", "Farrow multipliers"),
        ("u_farrow.u_second.", "Farrow multipliers"),
        ("u_farrow.u_rate.", "rate accumulator"),
        ("u_farrow.", "Farrow window"),
        ("u_filter.", "branch filter"),
        ("u_gearbox.", "output gearbox"),
        ("u_regs.", "configuration"),
        ("scan_lockup_", "scan"),
    ),
    "pfb_top": (
        ("u_ingest", "ingest"),
        ("u_commutator", "commutator"),
        ("u_dft", "eight-point DFT"),
        ("u_skew", "skew lines"),
        ("u_config", "configuration"),
        ("u_corr_regs", "correction registers"),
        ("u_clock_unit", "clock and reset units"),
        ("u_reset_ctrl", "clock and reset units"),
        ("dft_in_", "eight-point DFT"),
        ("bus_", "configuration"),
        ("config_reg_", "configuration"),
        ("reg_", "configuration"),
        ("answer_", "configuration"),
        ("scan_lockup_", "scan"),
    ),
}

# Ports, and at the top the lanes' pins, by the unit that drives or reads them
PORT_UNITS = {
    "pfb_lane": (
        ("br_out_", "branch filter"),
        ("eq_data", "output gearbox"),
        ("eq_valid", "output gearbox"),
        ("reg_rdata", "configuration"),
        ("reg_rvalid", "configuration"),
        ("scan_", "scan"),
    ),
    "pfb_top": (
        ("cfg_", "configuration"),
        ("scan_", "scan"),
        ("br_in_", "commutator"),
        ("sk_", "skew lines"),
        ("reg_", "configuration"),
        ("eq_corr", "correction registers"),
        ("eq_phase", "correction registers"),
        ("rst_", "clock and reset units"),
    ),
}
SCAN_PINS = ("SI", "SE")
OTHER = "other logic"
UNIT_ORDER = ("Farrow multipliers", "Farrow window", "rate accumulator", "branch filter", "output gearbox",
              "ingest", "commutator", "eight-point DFT", "skew lines", "configuration", "correction registers",
              "clock and reset units", "scan", OTHER)

# Every logic unit that the level must show, so that an empty row fails
EXPECTED_UNITS = {
    "pfb_lane": ("Farrow multipliers", "Farrow window", "rate accumulator", "branch filter", "output gearbox",
                 "configuration", "scan", OTHER),
    "pfb_top": ("ingest", "commutator", "eight-point DFT", "skew lines", "configuration", "correction registers",
                "clock and reset units", "scan", OTHER),
}

# WORKLOAD PORTS
# The pin that marks a valid clk_core cycle, the data inputs, and the resets. At the top the
# valid is taken at lane 0's pin, because the ADC's valid rides on clk_adc.
WORKLOAD = {
    "pfb_lane": {"valid": "br_in_valid", "data": ("br_in_data", "sk_data"), "resets": ("rst_n", "rst_half_n")},
    "pfb_top": {"valid": "u_lane0.br_in_valid", "data": ("adc_data",), "resets": ("rst_core_n", "rst_adc_n")},
}
CORE_PERIOD_NS = 1.0

# Full traffic is the ADC's 875 MHz word rate seen on the 1 GHz core clock.
FULL_TRAFFIC_VALID = 0.875

FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

# Share of pins that the workload must annotate, as the sign-off power check asks
ANNOTATED_MIN_PCT = 95.0

# The session and the sign-off read the same database, parasitics, loads and activity, so a
# gap beyond rounding is a difference in the set-up.
AGREEMENT_MAX_PCT = 0.1

# A row sum that misses the total by more than this is a cell counted twice or not at all.
REMAINDER_MAX_PCT = 0.01

ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}')
RUN_LINE = re.compile(r"on the run (?P<run>\S+), mode (?P<mode>\S+), corner (?P<corner>\S+)")


def arguments():
    parser = report_session.arguments("Power of a routed level by group, on the sign-off workload.", targets=False)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--signoff-run", required=True, help="the sign-off command's folder for this level")
    parser.add_argument("--traffic-run", required=True,
                        help="a sign-off power run of the same level on the traffic window alone")
    parser.add_argument("--lane-run", help="the lane's sign-off folder, for the lanes' own power at the top")
    parser.add_argument("--lane-traffic-run", help="the lane's traffic window run")
    parser.add_argument("--record", required=True, help="the sign-off figures that runs record")
    args = parser.parse_args()
    if not args.spef:
        fail("the breakdown needs the extracted SPEF (--spef)")
    if args.level not in UNITS:
        fail(f"no units for level {args.level}")
    if args.level == "pfb_top" and not (args.lane_run and args.lane_traffic_run):
        fail("the top needs --lane-run and --lane-traffic-run")
    return args


args = arguments()


# SIGN-OFF RUNS
# Each run folder holds its figures and the activity that its power check set on every pin.
def read_run(folder):
    report = Path(folder) / "report.json"
    activity = Path(folder) / "activity" / "activity.tcl"
    for path in (report, activity):
        if not path.is_file():
            fail(f"missing file {path}")
    figures = json.loads(report.read_text())
    power = figures.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{report}: the power check did not pass ({power.get('status', 'not run')})")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = RUN_LINE.search(total)
    if not match:
        fail(f"{report}: unparsed power item {total!r}")
    for key in ("power_mw", "workload_ns", "macro_power_mw"):
        if key not in figures.get("figures", {}):
            fail(f"{report}: no figure {key}")
    return {"folder": folder, "figures": figures["figures"], "activity": activity, **match.groupdict()}


def read_activity(path):
    values = {}
    trailer = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY_LINE.fullmatch(line)
        if match and not trailer:
            name = re.sub(r"\\(.)", r"\1", match["name"])
            try:
                values[name] = (float(match["density"]), float(match["duty"]))
            except ValueError:
                fail(f"{path} line {number}: unparsed activity {line!r}")
        elif line.startswith('set "::so::activity(') or not values:
            fail(f"{path} line {number}: unparsed line {line!r}")
        else:
            # The file ends with the loop that applies it, which the session replaces.
            trailer = True
    if not values:
        fail(f"{path} holds no activity")
    return values


# The power that the sign-off configuration adds to each macro, by master
def config_macro_mw(path):
    added = {}
    pending = [Path(path)]
    while pending:
        config = tomllib.loads(pending.pop().read_text())
        includes = config.get("include", [])
        pending += [Path(include) for include in ([includes] if isinstance(includes, str) else includes)]
        added.update(config.get("power", {}).get("macro_mw", {}))
    return added


signoff = read_run(args.signoff_run)
traffic = read_run(args.traffic_run)
for run in (signoff, traffic):
    if run["corner"] != args.corner:
        fail(f"{run['folder']} measured power at {run['corner']}, not {args.corner}")
lane_runs = [read_run(folder) for folder in (args.lane_run, args.lane_traffic_run)] if args.level == "pfb_top" else []
macro_mw = config_macro_mw(args.config)

if not Path(args.record).is_file():
    fail(f"missing file {args.record}")
with open(args.record, newline="") as handle:
    recorded = {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(handle)}
recorded_mw = recorded.get((args.level, "power_mw"))

# SESSION
# The power is measured as the sign-off measures it, with its own loads and drivers and no
# clock. OpenSTA gives a pin on a clock network the clock's own activity and leaves the
# workload's aside, and a clock once read cannot be taken out again, so the functional
# constraints are read only after the measurement, to trace the clock network.
scratch = Path(tempfile.mkdtemp(prefix="power_breakdown_"))
ports_sdc = Path(args.signoff_run) / "power" / "ports.sdc"
if not ports_sdc.is_file():
    fail(f"missing file {ports_sdc}")

# The sign-off writes its loads and drivers in ns and pF.
loads_sdc = scratch / "loads.sdc"
loads_sdc.write_text(f"set_cmd_units -time ns -capacitance pF -resistance kOhm\nsource {{{ports_sdc.resolve()}}}\n")


# The sign-off gives each macro's clock-to-output arcs as combinational ones. With the arcs
# of the macro's own view, OpenSTA takes the activity after a lane's or SRAM's output from the
# macro, which no clock drives here, instead of the workload, so the macro views come from
# the sign-off run.
def library_name(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                return match[1]
    fail(f"{path} names no library")


macro_views = sorted(str(path) for path in (Path(args.signoff_run) / "power").glob("macro*.lib"))
replaced = {library_name(path) for path in macro_views}
libraries = [path for path in args.liberty.split() if library_name(path) not in replaced] + macro_views
session = argparse.Namespace(**{**vars(args), "sdc": str(loads_sdc), "liberty": " ".join(libraries)})
tech, design = open_design(session)
block = design.getBlock()

QUERIES = r"""
proc power_apply {path} {
    unset -nocomplain ::power_activity
    source $path
    set scale [sta::time_ui_sta 1.0]
    set counted 0
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::power_activity($name)]} {
            lassign $::power_activity($name) density duty
            set_power_activity -pins $pin -density [expr {$density * $scale}] -duty $duty
        }
    }
    foreach port [get_ports -quiet *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[get_property $port direction] eq "input" && [info exists ::power_activity($name)]} {
            lassign $::power_activity($name) density duty
            set_power_activity -input_ports $port -density [expr {$density * $scale}] -duty $duty
        }
    }
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr counted
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
        }
    }
    return [list $counted $annotated]
}

proc power_instances {path} {
    set out [open $path w]
    foreach inst [sta::network_leaf_instances] {
        puts $out [join [list [get_full_name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $out
}

# Every pin of a register but its clock pin is held still at its own duty, so that the
# register's internal power is that of its clock pin alone.
proc power_quiet_registers {names_path clock_pins_path} {
    foreach {path array} [list $names_path quiet_cell $clock_pins_path clock_pin] {
        set in [open $path]
        foreach name [split [read $in] \n] { set ${array}($name) 1 }
        close $in
    }
    set quiet {}
    foreach inst [sta::network_leaf_instances] {
        if {![info exists quiet_cell([string map {\\ {}} [get_full_name $inst]])]} continue
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [info exists clock_pin([get_full_name $pin])]} continue
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }

    # Every change of activity makes the next query propagate it again, so the duties are
    # all read before the first change.
    foreach {pin duty} $quiet {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}

# The clocks at each cell's outputs, or at its inputs where its outputs carry none, with the
# functional constraints' case analysis applied
proc power_cell_clocks {names_path out_path} {
    set in [open $names_path]
    foreach name [split [read $in] \n] { set wanted($name) 1 }
    close $in
    set out [open $out_path w]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {![info exists wanted($name)]} continue
        set clocks {}
        foreach direction {output input} {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin direction] ne $direction} continue
                foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
            }
            if {[llength $clocks]} break
        }
        puts $out [join [list $name {*}[lsort -unique $clocks]] \t]
    }
    close $out
}
"""
tcl(design, QUERIES)


def plain(name):
    return name.replace("\\", "")


def tcl_list(path, names):
    path.write_text("".join(f"{name}\n" for name in names))
    return path


# CELLS
units = UNITS[args.level]
port_units = PORT_UNITS[args.level]


def unit_of(name, table):
    return next((unit for prefix, unit in table if name.startswith(prefix)), None)


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


cells = {}
physical = {}
for inst in block.getInsts():
    (physical if inst.getMaster().getType() in PHYSICAL else cells)[inst.getName()] = inst
macros = {name for name, inst in cells.items() if inst.getMaster().isBlock()}
sequential = {name for name, inst in cells.items() if name not in macros and design.isSequential(inst.getMaster())}
if not cells:
    fail(f"{args.database} holds no cells")


def loads(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getName() in cells:
            yield iterm


def driven_nets(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            yield iterm.getNet()


# POWER
clock_pin_names = set(tcl(design, "join [lmap pin [all_registers -clock_pins] {get_full_name $pin}] \\n").splitlines())
registers = sorted(name for name in sequential if not is_gate(cells[name]) and unit_of(name, units) != "scan")
clocked = {plain(pin.rsplit("/", 1)[0]) for pin in clock_pin_names}
unclocked = [name for name in registers if plain(name) not in clocked]
if unclocked:
    fail(f"{len(unclocked)} registers have no clock pin, such as {unclocked[:3]}")


def measure(run):
    values = read_activity(run["activity"])
    activity_tcl = scratch / "activity.tcl"
    with activity_tcl.open("w") as handle:
        for name, (density, duty) in values.items():
            handle.write(f"set {{::power_activity({name})}} {{{density} {duty}}}\n")
    counted, annotated = (int(value) for value in tcl(design, f"power_apply {activity_tcl}").split())
    if counted == 0:
        fail("the session has no pins with Liberty views")

    def instance_power(path):
        tcl(design, f"power_instances {path}")
        result = {}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"unparsed instance power line {line!r}")
            try:
                result[plain(fields[0])] = tuple(1000 * float(value) for value in fields[1:4])
            except ValueError:
                fail(f"unparsed instance power line {line!r}")
        return result

    power = instance_power(scratch / "instances.tsv")
    tcl(design, f"power_quiet_registers {tcl_list(scratch / 'registers.txt', (plain(name) for name in registers))} "
                f"{tcl_list(scratch / 'clock_pins.txt', clock_pin_names)}")
    quiet = instance_power(scratch / "quiet.tsv")
    return {"power": power, "clock_pins": {name: quiet[plain(name)][0] for name in registers},
            "annotated_pct": 100 * annotated / counted, "pins": counted, "values": values}


measured = {"signoff": measure(signoff), "traffic": measure(traffic)}

# The functional constraints are written in ps and fF.
tcl(design, f"set_cmd_units -time ps -capacitance fF -resistance kOhm\nread_sdc {{{args.sdc}}}")


# CLOCK NETWORK
# Every cell from a clock's source to the clock pins that it reaches. A generated clock takes
# over at its source pin, and the cell that drives that pin is counted with it. At the top, a
# cell on the way to a lane's clock pin is on a trunk, and any other is on a tap.
clock_lines = tcl(design, "join [lmap clock [all_clocks] {concat [get_name $clock] "
                          "[lmap source [get_property $clock sources] {get_full_name $source}]}] \\n")
if not clock_lines.strip():
    fail(f"{args.sdc} defines no clock")
roots = {}
for line in clock_lines.splitlines():
    clock, *sources = line.split()
    for source in sources:
        driver = None
        if "/" in source:
            inst_name, pin = source.rsplit("/", 1)
            driver = block.findInst(inst_name) or block.findInst(plain(inst_name))
            iterm = driver.findITerm(pin) if driver else None
            net = iterm.getNet() if iterm else None
        else:
            bterm = block.findBTerm(source) or block.findBTerm(plain(source))
            net = bterm.getNet() if bterm else None
        if net is None:
            fail(f"clock {clock} has no net at its source {source}")
        roots[net.getName()] = (clock, driver.getName() if driver else None, net)

clock_cells = defaultdict(set)
gates = defaultdict(set)
fanout = defaultdict(set)
lane_pins = set()
# Clock pins that the trace reaches, by kind, each under the nearest clock gate ahead of it
# (None where no gate stands on its way). A gate whose output is the root of another clock
# ends the trace, as every such cell does, so nothing is counted behind it.
sinks_behind = defaultdict(Counter)
for clock, driver, root in roots.values():
    if driver in cells and driver not in sequential:
        clock_cells[driver].add(clock)
    stack = [(driver, root, None)]
    seen = set()
    while stack:
        parent, net, gate = stack.pop()
        for iterm in loads(net):
            name = iterm.getInst().getName()
            if name in macros:
                if parent and cells[name].getMaster().getName() == "pfb_lane":
                    lane_pins.add(parent)
                    sinks_behind[gate]["lane clock pins"] += 1
                else:
                    sinks_behind[gate]["SRAM clock pins"] += 1
                continue
            if name in sequential and not is_gate(cells[name]):
                sinks_behind[gate]["register and latch clock pins"] += 1
                continue
            outputs = list(driven_nets(cells[name]))
            if any(output.getName() in roots for output in outputs):
                continue
            (gates if is_gate(cells[name]) else clock_cells)[name].add(clock)
            if parent:
                fanout[parent].add(name)
            if name not in seen:
                seen.add(name)
                stack += [(name, output, name if is_gate(cells[name]) else gate) for output in outputs]
if not clock_cells:
    fail("no cell on any clock network")

# The trace above follows every input of a clock multiplexer, so the timer names the clocks
# that pass in functional mode. A cell that the timer finds on no clock keeps the trace's.
tcl(design, "set_propagated_clock [all_clocks]")
by_plain = {plain(name): name for name in [*clock_cells, *gates]}
tcl(design, f"power_cell_clocks {tcl_list(scratch / 'clock_cells.txt', by_plain)} {scratch / 'cell_clocks.txt'}")
answered = (scratch / "cell_clocks.txt").read_text().splitlines()
if len(answered) != len(by_plain):
    fail(f"the timer answered for {len(answered)} of {len(by_plain)} clock cells")
for line in answered:
    name, *found = line.split("\t")
    if found:
        cell = by_plain[name]
        (gates if cell in gates else clock_cells)[cell] = set(found)


@functools.cache
def on_trunk(name):
    return name in lane_pins or any(on_trunk(child) for child in fanout[name])


# A cell that a functional clock reaches is counted under that clock, as scan_clk runs in
# shift mode only. A clock that reaches no lane has one tree.
trunk_clocks = {clock for name, clocks in clock_cells.items() if on_trunk(name) for clock in clocks}


def clock_row(name, clocks):
    functional = sorted(clocks - {"scan_clk"}) or sorted(clocks)
    clock = "/".join(functional)
    if not set(functional) & trunk_clocks:
        return f"clock tree {clock}"
    return f"clock {'trunk' if on_trunk(name) else 'taps'} {clock}"


# LOGIC BY UNIT
# A logic cell outside the named modules takes the unit that most of the register pins, macro
# pins and ports in its fanout belong to, counted along every path. Scan inputs count as scan.
def endpoint_unit(iterm):
    inst = iterm.getInst()
    name = inst.getName()
    pin = iterm.getMTerm().getName()
    if name in macros:
        if inst.getMaster().getName() == "pfb_lane":
            return unit_of(pin, port_units)
        return unit_of(name, units)
    if name in sequential and pin in SCAN_PINS:
        return "scan"
    if name in clock_cells or name in gates:
        return "clock and reset units" if args.level == "pfb_top" else OTHER
    return unit_of(name, units)


weights = {}


def cell_weights(root):
    stack = [(root, False)]
    while stack:
        name, expanded = stack.pop()
        if name in weights:
            continue
        successors = []
        endpoints = Counter()
        for net in driven_nets(cells[name]):
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    endpoints[unit_of(bterm.getName(), port_units) or OTHER] += 1
            for iterm in loads(net):
                load = iterm.getInst().getName()
                if load in sequential or load in macros or load in clock_cells or load in gates:
                    endpoints[endpoint_unit(iterm) or OTHER] += 1
                else:
                    successors.append(load)
        if not expanded:
            stack.append((name, True))
            stack += [(load, False) for load in successors if load not in weights]
            continue
        for load in successors:
            if load not in weights:
                fail(f"combinational loop through {load}")
            endpoints.update(weights[load])
        weights[name] = endpoints


def logic_unit(name):
    named = unit_of(name, units)
    if named:
        return named, "name"
    cell_weights(name)
    endpoints = weights[name]
    if not endpoints:
        return OTHER, "none"
    best = max(endpoints.values())
    unit = min((unit for unit, count in endpoints.items() if count == best), key=UNIT_ORDER.index)
    return unit, ("one unit" if len(endpoints) == 1 else "shared")


# GROUPS
# Each row holds internal, switching, leakage and the power that the sign-off configuration
# adds to a macro (mW). Register leakage is booked with the register data.
SRAM_ROWS = {"fakeregfile_128x64": "SRAM skew lines", "fakeram7_256x32": "SRAM profile"}


def lane_added(run):
    figures = run["figures"]
    return figures["power_mw"], (figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"])


def group(measurement, lane_run=None):
    rows = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = Counter()
    flavours = defaultdict(float)
    ways = defaultdict(float)
    holds = 0.0
    power = measurement["power"]
    for name, inst in [*cells.items(), *physical.items()]:
        if plain(name) not in power:
            fail(f"no power figure for {name}")
        internal, switching, leakage = power[plain(name)]
        added = 0.0
        master = inst.getMaster().getName()
        if name in physical:
            if internal + switching + leakage == 0:
                continue
            row = "physical cells"
        elif name in macros:
            if master == "pfb_lane":
                row = "lane partitions, own sign-off figure"
                added = lane_added(lane_run)[0]
            elif master in SRAM_ROWS:
                row = SRAM_ROWS[master]
                added = macro_mw.get(master, 0.0)
            else:
                fail(f"macro {name} of master {master} belongs to no group")
        elif name in clock_cells:
            row = clock_row(name, clock_cells[name])
        elif name in gates:
            row = "clock gates"
        elif name in registers:
            clock_part = measurement["clock_pins"][name]
            rows["register clock pins"][0] += clock_part
            counts["register clock pins"] += 1
            internal -= clock_part
            row = "register data"
        else:
            unit, way = logic_unit(name)
            row = f"logic {unit}"
            ways[way] += internal + switching + leakage
            if re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]):
                holds += internal + switching + leakage
        for index, value in enumerate((internal, switching, leakage, added)):
            rows[row][index] += value
        counts[row] += 1
        if name in macros:
            flavours["macros"] += leakage
        else:
            flavour = next((label for label, suffix in FLAVOURS if master.endswith(suffix)), None)
            if flavour is None:
                fail(f"{name}: cell {master} has no threshold class")
            flavours[flavour] += leakage
    return rows, counts, flavours, ways, holds


CLOCK_ORDER = ("clk_core", "clk_half", "clk_adc")
CLOCK_PARTS = ("trunk", "taps", "tree", "gates")


def row_order(name):
    kinds = ("clock", "register", "logic", "physical", "SRAM", "lane")
    kind = next(index for index, prefix in enumerate(kinds) if name.startswith(prefix))
    words = name.split()
    if kind == 0:
        clock = CLOCK_ORDER.index(words[-1]) if words[-1] in CLOCK_ORDER else len(CLOCK_ORDER)
        return kind, clock, CLOCK_PARTS.index(words[1]), name
    unit = name.removeprefix("logic ")
    return kind, UNIT_ORDER.index(unit) if unit in UNIT_ORDER else 0, 0, name


lane_signoff, lane_traffic = lane_runs if lane_runs else (None, None)
rows, counts, flavours, ways, holds = group(measured["signoff"], lane_signoff)
traffic_rows, _, _, _, _ = group(measured["traffic"], lane_traffic)
failures = []

expected = [f"logic {unit}" for unit in EXPECTED_UNITS[args.level]] + ["register clock pins", "register data"]
if args.level == "pfb_top":
    expected += ["clock gates", "SRAM skew lines", "SRAM profile", "lane partitions, own sign-off figure"]
for name in expected:
    if counts[name] == 0:
        failures.append(f"empty group {name}")
if not any(name.startswith("clock tree") or name.startswith("clock trunk") for name in counts):
    failures.append("empty group clock network")


# TOTALS
def session_total(rows_of):
    return sum(sum(row) for row in rows_of.values())


def design_total(measurement, lane_run):
    total = sum(sum(values) for values in measurement["power"].values())
    for name in macros:
        master = cells[name].getMaster().getName()
        total += lane_added(lane_run)[0] if master == "pfb_lane" else macro_mw.get(master, 0.0)
    return total


# A sign-off run may or may not add each lane's own figure to the lanes, whose views carry no
# power. The run's macro power tells which it did, and the session is held to the run on the
# same terms.
def lanes_left_out(run, measurement, lane_run):
    lanes = [name for name in macros if cells[name].getMaster().getName() == "pfb_lane"]
    if not lanes:
        return 0.0
    lane_mw = len(lanes) * lane_added(lane_run)[0]
    macro_total = sum(sum(measurement["power"][plain(name)]) for name in macros) + \
        sum(macro_mw.get(cells[name].getMaster().getName(), 0.0) for name in macros if name not in lanes)
    figure = run["figures"]["macro_power_mw"]
    if abs(figure - macro_total) < 1e-3:
        return lane_mw
    if abs(figure - macro_total - lane_mw) < 1e-3:
        return 0.0
    fail(f"{run['folder']}: macro power {figure:.4f} mW is neither the SRAMs' {macro_total:.4f} mW "
         f"nor that with the lanes' {lane_mw:.4f} mW")


totals = {"signoff": design_total(measured["signoff"], lane_signoff),
          "traffic": design_total(measured["traffic"], lane_traffic)}
left_out = {"signoff": lanes_left_out(signoff, measured["signoff"], lane_signoff),
            "traffic": lanes_left_out(traffic, measured["traffic"], lane_traffic)}
remainders = {"signoff": totals["signoff"] - session_total(rows), "traffic": totals["traffic"] - session_total(traffic_rows)}
gaps = {key: 100 * (totals[key] - left_out[key] - run["figures"]["power_mw"]) / run["figures"]["power_mw"]
        for key, run in (("signoff", signoff), ("traffic", traffic))}


# WORKLOAD
def port_activity(name):
    values = measured["signoff"]["values"]
    if name not in values:
        fail(f"the workload's activity has no port {name}")
    return values[name]


ports = WORKLOAD[args.level]
workload_ns = signoff["figures"]["workload_ns"]
traffic_ns = traffic["figures"]["workload_ns"]
valid_share = port_activity(ports["valid"])[1]
if ports["valid"] not in measured["traffic"]["values"]:
    fail(f"the traffic window's activity has no pin {ports['valid']}")
traffic_valid_share = measured["traffic"]["values"][ports["valid"]][1]
toggles = {}
for bus in ports["data"]:
    bits = [name for name in measured["signoff"]["values"] if re.fullmatch(rf"{re.escape(bus)}\[\d+\]", name)]
    if not bits:
        fail(f"the workload's activity has no bits of {bus}")
    toggles[bus] = (len(bits), sum(port_activity(bit)[0] for bit in bits) / len(bits) * CORE_PERIOD_NS * 1e-9)
resets = []
resets_inside = 0
for reset in ports["resets"]:
    density, duty = port_activity(reset)
    inside = max(0, (round(density * workload_ns * 1e-9) - 1) // 2)
    resets_inside += inside
    again = "is not asserted again" if inside == 0 else f"is asserted {inside} more times"
    resets.append(f"{reset} is low for {(1 - duty) * workload_ns:.1f} ns from the start and {again}")
full = abs(valid_share - FULL_TRAFFIC_VALID) <= 0.01 and resets_inside == 0


# REPORT
def figure(value):
    return f"{value:>10.4f}"


total = totals["signoff"]
header = (f"{'group':<40} {'internal':>10} {'switching':>10} {'leakage':>10} {'added':>10} {'total':>10} "
          f"{'share':>7} {'traffic':>10}")
lines = [f"{args.level} power by group, {args.database}",
         f"Corner {args.corner}, {parasitics_note(args)}, loads and drivers from {ports_sdc}.",
         f"The clock network is traced on the clocks of {args.sdc}.",
         *([f"Macro views from {Path(args.signoff_run) / 'power'}, as the sign-off times them."] if macro_views else []),
         f"Activity from the sign-off power check in {signoff['folder']} (run {signoff['run']}, mode {signoff['mode']}),",
         f"set on {measured['signoff']['annotated_pct']:.1f}% of {measured['signoff']['pins']:,} pins. The traffic column uses "
         f"the activity of {traffic['folder']}.",
         "Figures in mW. The added column is the power that the sign-off configuration gives a macro beyond",
         "its Liberty view. Register clock pins are the internal power of the flops' clock pins, and the",
         "charge of those pins is in the clock network's switching power, which OpenSTA books on the",
         "driver. Register data holds the rest of the flops, their scan multiplexers and leakage included.",
         "Lockup latches are counted as scan logic.",
         "",
         header]
for name in sorted(rows, key=row_order):
    internal, switching, leakage, added = rows[name]
    row_total = internal + switching + leakage + added
    lines.append(f"{name:<40} {figure(internal)} {figure(switching)} {figure(leakage)} {figure(added)} "
                 f"{figure(row_total)} {100 * row_total / total:>6.2f}% {figure(sum(traffic_rows[name]))}")
lines.append(f"{'remainder':<40} {figure(0)} {figure(0)} {figure(0)} {figure(0)} {figure(remainders['signoff'])} "
             f"{100 * remainders['signoff'] / total:>6.2f}% {figure(remainders['traffic'])}")
sums = [sum(row[index] for row in rows.values()) for index in range(4)]
lines.append(f"{'total':<40} {' '.join(figure(value) for value in sums)} {figure(total)} {100.0:>6.2f}% "
             f"{figure(totals['traffic'])}")
lines.append("")

lines.append(f"{'leakage by threshold class':<40} {'leakage':>10} {'share':>7}")
leakage_total = sums[2]
for name in ("SLVT", "LVT", "RVT", "macros"):
    if name in flavours:
        lines.append(f"{name:<40} {figure(flavours[name])} {100 * flavours[name] / leakage_total:>6.2f}%")
leakage_remainder = leakage_total - sum(flavours.values())
lines.append(f"{'remainder':<40} {figure(leakage_remainder)} {100 * leakage_remainder / leakage_total:>6.2f}%")
lines.append(f"{'total':<40} {figure(leakage_total)} {100.0:>6.2f}%")
if args.level == "pfb_top":
    lines.append(f"The lanes' own leakage, {lane_added(lane_signoff)[1][2]:.4f} mW each, is in their added figure.")
lines.append("")

logic_total = sum(ways.values())
lines.append("Logic outside the named modules goes to the unit that most of its fanout registers and ports")
lines.append(f"belong to: {100 * ways['name'] / logic_total:.1f}% of the logic power is named by its module, "
             f"{100 * ways['one unit'] / logic_total:.1f}% feeds one unit,")
lines.append(f"{100 * ways['shared'] / logic_total:.1f}% feeds several and goes to the largest, "
             f"{100 * ways['none'] / logic_total:.1f}% feeds nothing that has a unit.")
lines.append(f"Hold buffers take {holds:.4f} mW ({100 * holds / total:.2f}%) of the logic rows.")
lines.append("")

# GATED SHARE
# The clock pins that each clock's trace reaches, and how many of them stand behind a clock
# gate, from the trace of the functional clocks above.
kinds = ("register and latch clock pins", "SRAM clock pins", "lane clock pins")
reached = {kind: sum(counter[kind] for counter in sinks_behind.values()) for kind in kinds}
gated = {kind: sum(counter[kind] for gate, counter in sinks_behind.items() if gate) for kind in kinds}
lines.append(f"Clock gating: {len(gates)} clock gates on the functional clocks. Behind a gate stand "
             + ", ".join(f"{gated[kind]} of {reached[kind]} {kind}" for kind in kinds if reached[kind]) + ".")
for gate in sorted(gates):
    behind = ", ".join(f"{sinks_behind[gate][kind]} {kind}" for kind in kinds if sinks_behind[gate][kind])
    lines.append(f"  {gate}: {behind or 'its output is the root of another clock, counted under that clock'}")
lines.append("")

lines.append("Workload")
lines.append(f"  The bench run {signoff['run']} lasts {workload_ns:.1f} ns, {workload_ns / CORE_PERIOD_NS:.0f} clk_core cycles.")
lines.append(f"  {ports['valid']} is high in {100 * valid_share:.1f}% of them, against {100 * FULL_TRAFFIC_VALID:.1f}% at full traffic.")
for bus, (count, rate) in toggles.items():
    lines.append(f"  A bit of {bus} ({count} bits) changes {100 * rate:.1f} times in 100 clk_core cycles.")
lines.append("  Uniform random data changes a bit in half of its words.")
for text in resets:
    lines.append(f"  {text}.")
lines.append(f"  The workload {'stands' if full else 'does not stand'} for full traffic. The traffic column comes from the window of "
             f"{traffic_ns:.1f} ns")
lines.append(f"  in which {ports['valid']} is high in {100 * traffic_valid_share:.1f}% of the cycles.")
lines.append("")

lines.append(f"{'agreement':<40} {'session':>10} {'sign-off':>10} {'gap':>8}")
for key, run, label in (("signoff", signoff, "workload"), ("traffic", traffic, "traffic window")):
    lines.append(f"{label:<40} {figure(totals[key] - left_out[key])} {figure(run['figures']['power_mw'])} {gaps[key]:>7.4f}%")
if recorded_mw is not None:
    lines.append(f"{'recorded sign-off figure':<40} {figure(totals['signoff'])} {figure(float(recorded_mw))} "
                 f"{100 * (totals['signoff'] - float(recorded_mw)) / float(recorded_mw):>7.4f}%")
lines.append("Both read the same database, parasitics, loads and activity, and define no clock while they")
lines.append("measure, so every pin takes the workload's activity, clock pins included.")
if left_out["signoff"] or left_out["traffic"]:
    lines.append("The sign-off run counts nothing for the lanes, so the session is compared without them")
    lines.append("there. The table adds each lane's own sign-off figure, which gives the recorded figure above.")
lines.append("")

for key, label in (("signoff", "workload"), ("traffic", "traffic window")):
    if measured[key]["annotated_pct"] < ANNOTATED_MIN_PCT:
        failures.append(f"activity on {measured[key]['annotated_pct']:.1f}% of pins on the {label}")
    if abs(gaps[key]) > AGREEMENT_MAX_PCT:
        failures.append(f"{gaps[key]:.3f}% from the sign-off figure on the {label}")
    if abs(remainders[key]) > REMAINDER_MAX_PCT / 100 * totals[key]:
        failures.append(f"remainder {remainders[key]:.4f} mW on the {label}")
if abs(leakage_remainder) > REMAINDER_MAX_PCT / 100 * leakage_total:
    failures.append(f"leakage remainder {leakage_remainder:.4f} mW")
if not full and traffic_valid_share < FULL_TRAFFIC_VALID - 0.01:
    failures.append(f"the traffic window has {100 * traffic_valid_share:.1f}% valid cycles")
ok = not failures
lines.append(f"{'PASS' if ok else 'FAIL'} power breakdown {total:.4f} mW, and as the sign-off run counts it "
             f"{totals['signoff'] - left_out['signoff']:.4f} mW against its {signoff['figures']['power_mw']:.4f} mW "
             f"({gaps['signoff']:+.4f}%)")
lines.append(f"{len(failures)} power breakdown figures missed or not computed" + (f": {', '.join(failures)}" if failures else ""))
write_report(args.report, lines)
sys.exit(0 if ok else 1)

#!/usr/bin/env python3
# Run as: python3 scripts/scan_shift.py --out DIR --top MODULE --netlist FILE ... --chains SEGMENT ...
#           --clock PORT ... [--set PORT=VALUE ...] [--model FILE ...]
# Exit 0 when every chain shifts as its chain files say, 1 when a chain fails or does not
# match the netlist, 2 when the check could not run.
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")

# Kit cells by name. Chains hold scan flops, which have only QN, and lockup latches, which
# are open while their clock is low (DLL) or high (DHL). Only buffers and inverters may
# stand between two elements.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
RISING_SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
LOCKUP_LATCH = re.compile(r"^D([HL])Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
LATCH_DELAY = 0.001  # ns

CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

started = time.time()
mismatches = []


def cannot_run(message):
    print(f"SCAN ERROR {message}")
    print("SCAN FAIL the check could not run")
    sys.exit(2)


def run(command, log_path, timeout=3600):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"{command[0]} did not finish: {error}")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        cannot_run(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--chains", action="append", required=True, metavar="FILE[:PREFIX[:MAP]]",
                    help="chain file, with an instance prefix for its cells and a map such as 0=14,1=15 "
                         "from its chains to the design's; segments of one chain join in the order given")
parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--clock", action="append", required=True, help="port driven by the shift clock")
parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
segments = []
for spec in args.chains:
    path, prefix, mapping = (spec.split(":") + ["", ""])[:3]
    chain_map = {}
    for pair in filter(None, mapping.split(",")):
        source, target = pair.split("=")
        chain_map[int(source)] = int(target)
    segments.append((path, prefix, chain_map))
for path in args.netlist + args.model + [segment[0] for segment in segments]:
    if not os.path.exists(path):
        cannot_run(f"missing {path}")
netlists = [os.path.abspath(path) for path in args.netlist]
models = [os.path.abspath(path) for path in args.model]

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    cannot_run("FLOW_HOME is not set, the kit's Liberty is not found")
liberty = []
for group in GROUPS:
    for flavour in FLAVOURS:
        found = sorted(glob.glob(os.path.join(flow_home, LIBERTY.format(group=group, flavour=flavour))))
        if len(found) != 1:
            cannot_run(f"{len(found)} Liberty files for {group} {flavour}")
        liberty += found

# Tap and filler cells have no pins and no Liberty, so they get empty modules.
physical_types = set()
for path in netlists:
    with open(path) as handle:
        physical_types.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(\s*\)\s*;", handle.read(), re.M))
physical_models = os.path.join(out, "physical_cells.v")
with open(physical_models, "w") as handle:
    for name in sorted(physical_types):
        handle.write(f"module {name} ();\nendmodule\n")

# STRUCTURE
# Yosys flattens the netlists against the Liberty interfaces and the macro models, so that
# every pin has a direction and every cell a hierarchical name joined with dots.
flat_json = os.path.join(out, "flat.json")
script = f"read_liberty -lib {' '.join(liberty)}; "
if models:
    script += f"read_slang {' '.join(models)}; blackbox =*; "
script += "".join(f"read_verilog {path}; " for path in [physical_models] + netlists)
script += f"hierarchy -check -top {args.top}; flatten -noscopeinfo; write_json {flat_json}"
run(["yosys", "-q", "-p", script], os.path.join(out, "structure.log"))
with open(flat_json) as handle:
    design = json.load(handle)["modules"][args.top]
ports = design["ports"]
cells = design["cells"]
for name in [args.scan_in, args.scan_out, args.scan_enable] + args.clock:
    if name not in ports:
        cannot_run(f"{args.top} has no port {name}")
chain_count = len(ports[args.scan_in]["bits"])
if len(ports[args.scan_out]["bits"]) != chain_count:
    cannot_run(f"{args.scan_in} and {args.scan_out} differ in width")

drivers = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            drivers.setdefault(bit, []).append(("port", name, index))
for name, cell in cells.items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                drivers.setdefault(bit, []).append(("cell", name, pin))


def pin_bit(cell_name, pin):
    bits = cells[cell_name]["connections"].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def source_of(bit):
    """Driver of a bit behind buffers and inverters, with the number of inversions."""
    inversions = 0
    while True:
        if bit is None:
            return None, inversions
        if isinstance(bit, str):
            return ("const", bit, None), inversions
        found = drivers.get(bit, [])
        if len(found) != 1:
            return (("drivers", len(found), found[:2]) if found else None), inversions
        driver = found[0]
        if driver[0] == "port":
            return driver, inversions
        cell_type = cells[driver[1]]["type"]
        if not (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
            return driver, inversions
        if INVERTER.match(cell_type):
            inversions += 1
        bit = pin_bit(driver[1], "A")


def describe(source):
    if source is None:
        return "nothing"
    kind, name, pin = source
    if kind == "port":
        return f"port {name}[{pin}]"
    if kind == "const":
        return f"constant {name}"
    if kind == "drivers":
        return f"{name} drivers ({', '.join(describe(driver) for driver in pin)})"
    return f"{name}/{pin}"


# CHAIN FILES
chains = {chain: [] for chain in range(chain_count)}
for path, prefix, chain_map in segments:
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                cannot_run(f"{path}:{number}: expected 'chain position cell clock', read '{line.strip()}'")
            name = fields[2].replace("\\", "")
            if prefix:
                name = f"{prefix}.{name}"
            # The database may join a hierarchy with slashes, which Yosys flattens with dots.
            if name not in cells and name.replace("/", ".") in cells:
                name = name.replace("/", ".")
            found.setdefault(int(fields[0]), {})[int(fields[1])] = name
    if not found:
        cannot_run(f"{path} lists no chain")
    for file_chain, order in sorted(found.items()):
        chain = chain_map.get(file_chain, file_chain) if chain_map else file_chain
        if chain not in chains:
            mismatches.append(f"{path}: chain {file_chain} maps to chain {chain}, {args.top} has {chain_count}")
            continue
        if sorted(order) != list(range(len(order))):
            mismatches.append(f"{path}: chain {file_chain} positions are not 0 to {len(order) - 1}")
        chains[chain] += [order[position] for position in sorted(order)]

# Every element must exist and be driven by the element before it. The stream at scan_out
# is then the scan_in stream inverted once per flop and per inverter on the way, and
# delayed as follows. In each cycle the bench drives scan_in, then the shift clock rises
# and falls. An element's output changes at one of these three points, and a flop adds a
# cycle only when its input changed at or after its own edge. A DLL latch passes at the
# falling edge what changed at the rising one, so a rising-edge flop after it adds a cycle.
# A DHL latch passes at the next rising edge what changed at the falling one, so it adds a
# cycle itself, and a falling-edge flop after it adds none. A flop that captures on the
# edge that opens the latch ahead of it (a falling-edge flop behind a DLL, a rising-edge
# flop behind a DHL) is a fault. The latch then holds nothing, and hold rests on its
# clock-to-Q.
DRIVE, RISE, FALL = 0, 1, 2
EDGE_NAMES = {RISE: "rising", FALL: "falling"}


def latch_opening(cell_type):
    latch = LOCKUP_LATCH.match(cell_type)
    if not latch:
        return None
    return RISE if latch.group(1) == "H" else FALL


expected = {}
chained = set()
for chain in range(chain_count):
    earlier = len(mismatches)
    flops = 0
    delay = 0
    phase = DRIVE
    inversions = 0
    previous = ("port", args.scan_in, chain)
    for position, name in enumerate(chains[chain]):
        where = f"chain {chain} position {position}"
        if name not in cells:
            mismatches.append(f"{where}: no cell {name} in {args.top}")
            previous = None
            continue
        if name in chained:
            mismatches.append(f"{where}: {name} is in a chain already")
        chained.add(name)
        cell_type = cells[name]["type"]
        if SCAN_FLOP.match(cell_type):
            edge = RISE if RISING_SCAN_FLOP.match(cell_type) else FALL
            data_pin, output_pin = "SI", "QN"
            flops += 1
            delay += 1 if phase >= edge else 0
            phase = edge
            inversions += 1
            if previous is not None and previous[0] == "cell" and latch_opening(cells[previous[1]]["type"]) == edge:
                mismatches.append(f"{where}: {EDGE_NAMES[edge]}-edge {name} behind lockup latch {previous[1]}, "
                                  f"which opens on that edge")
            enable, _ = source_of(pin_bit(name, "SE"))
            if enable is None or enable[:2] != ("port", args.scan_enable):
                mismatches.append(f"{where}: {name}/SE comes from {describe(enable)}")
        elif latch_opening(cell_type) == FALL:
            data_pin, output_pin = "D", "Q"
            phase = DRIVE if phase == DRIVE else FALL
        elif latch_opening(cell_type) == RISE:
            data_pin, output_pin = "D", "Q"
            delay += 1 if phase == FALL else 0
            phase = RISE
        else:
            mismatches.append(f"{where}: {name} is a {cell_type}, neither a scan flop nor a lockup latch")
            previous = None
            continue
        source, path_inversions = source_of(pin_bit(name, data_pin))
        inversions += path_inversions
        if previous is not None and source != previous:
            mismatches.append(f"{where}: {name}/{data_pin} comes from {describe(source)}, "
                              f"the chain files say {describe(previous)}")
        previous = ("cell", name, output_pin)
    source, path_inversions = source_of(ports[args.scan_out]["bits"][chain])
    inversions += path_inversions
    if previous is not None and source != previous:
        mismatches.append(f"chain {chain}: {args.scan_out}[{chain}] comes from {describe(source)}, "
                          f"the chain files end on {describe(previous)}")
    expected[chain] = (flops, delay, inversions % 2, len(mismatches) - earlier)

scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])}
left_out = sorted(scan_flops - chained)
if left_out:
    mismatches.append(f"{len(left_out)} scan flops are in no chain, the first is {left_out[0]}")
print(f"SCAN {args.top}: {len(cells)} cells, {len(scan_flops)} scan flops, {chain_count} chains")
for mismatch in mismatches[:20]:
    print(f"SCAN MISMATCH {mismatch}")
if len(mismatches) > 20:
    print(f"SCAN MISMATCH and {len(mismatches) - 20} more")

# CELL MODELS
# Yosys builds the models from the Liberty functions. It leaves out the clock gates, whose
# function is a state table, so they get the latch-based model above.
cell_models = os.path.join(out, "cells.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {cell_models}"],
    os.path.join(out, "models.log"))
with open(cell_models) as handle:
    library = handle.read()
modelled = set(re.findall(r"^module (\S+?)\(", library, re.M))
used = {cell["type"] for cell in cells.values()} - physical_types

# A flop model updates through a non-blocking assignment, after every clock edge of the
# time step, but a latch model is combinational. A flop that samples on the edge which
# opens the latch ahead of it would take the bit that the latch lets through on that edge,
# where silicon keeps the old bit for the latch's clock-to-Q. Every latch therefore drives
# its output 1 ps late, far below any clock-to-Q of the kit, and the clock trees keep no
# delay.
undelayed = set()


def delay_outputs(match):
    body = match.group(0)
    if "always @*" not in body:
        return body
    outputs = "|".join(re.findall(r"^\s*output (\w+);", body, re.M))
    body, count = re.subn(rf"^(\s*)assign ({outputs}) = (\w+);$", rf"\1assign #{LATCH_DELAY} \2 = \3;",
                          body, flags=re.M) if outputs else (body, 0)
    if count == 0:
        undelayed.add(match.group(1))
    return body


library = re.sub(r"^module (\S+?)\(.*?^endmodule", delay_outputs, library, flags=re.M | re.S)
if undelayed & used:
    cannot_run(f"no output to delay in the model of {' '.join(sorted(undelayed & used))}")
with open(cell_models, "w") as handle:
    handle.write("`timescale 1ns/1ps\n" + library)

gate_models = os.path.join(out, "clock_gates.sv")
with open(gate_models, "w") as handle:
    for name in sorted(used):
        if CLOCK_GATE.match(name):
            handle.write(CLOCK_GATE_MODEL.format(name=name))
            modelled.add(name)
for path in models:
    with open(path) as handle:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
unmodelled = sorted(used - modelled)
if unmodelled:
    cannot_run(f"no simulation model for {' '.join(unmodelled)}")

# BENCH
# Each cycle drives scan_in while the clock is low, raises and lowers the shift clock, and
# reads scan_out in the low phase, once the lockup latches have passed the new bits on.
longest = max([entry[1] for entry in expected.values()] + [1])
cycles = 2 * longest + 64
generator = random.Random(args.seed)
pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
pattern_file = os.path.join(out, "pattern.mem")
with open(pattern_file, "w") as handle:
    for word in pattern:
        handle.write("".join(str(word[chain]) for chain in reversed(range(chain_count))) + "\n")

fixed = {}
for setting in args.set:
    name, value = setting.split("=", 1)
    if name not in ports:
        cannot_run(f"{args.top} has no port {name}")
    fixed[name] = int(value, 0)
connections = []
for name, port in ports.items():
    width = len(port["bits"])
    if port["direction"] == "output":
        value = "scan_out_bits" if name == args.scan_out else ""
    elif name == args.scan_in:
        value = "scan_in_bits"
    elif name in args.clock:
        value = f"{{{width}{{shift_clock}}}}"
    elif name == args.scan_enable:
        value = f"{{{width}{{1'b1}}}}"
    else:
        value = f"{width}'d{fixed.get(name, 0)}"
    if not re.fullmatch(r"[A-Za-z_]\w*", name):
        name = "\\" + name + " "
    connections.append(f"    .{name}({value})")

observed_file = os.path.join(out, "observed.txt")
bench = os.path.join(out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;
  logic [{chain_count - 1}:0] scan_in_bits = '0;
  wire [{chain_count - 1}:0] scan_out_bits;
  logic [{chain_count - 1}:0] pattern [{cycles}];
  int observed;

  {args.top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    observed = $fopen("{observed_file}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in_bits = pattern[cycle];
      #2.5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
      #2.5 $fdisplay(observed, "%b", scan_out_bits);
    end
    $fclose(observed);
    $finish;
  end

endmodule
""")

# SIMULATE
# A partition's netlist stays one module, so that its copies are converted once. The C++
# is compiled without optimization, which builds five times faster, and the run still
# takes seconds. Verilator's DFG pass is turned off because it took 13 of the 16 minutes of
# the top's conversion. The macros' collision assertions are left out, because a shift writes
# the macros at random and their content plays no part in it.
partitions = set()
for path in netlists:
    with open(path) as handle:
        partitions.update(re.findall(r"^module\s+(\S+)\s*\(", handle.read(), re.M))
partitions.discard(args.top)
settings = os.path.join(out, "settings.vlt")
with open(settings, "w") as handle:
    handle.write("`verilator_config\n")
    for name in sorted(partitions):
        handle.write(f'no_inline -module "{name}"\n')
objects = os.path.join(out, "verilator")
run(["verilator", "--binary", "--timing", "--no-assert", "-fno-dfg", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
     "--top-module", "scan_shift_tb", "-Mdir", objects, settings,
     bench, gate_models, cell_models, physical_models] + models + netlists,
    os.path.join(out, "verilator.log"))
if os.path.exists(observed_file):
    os.remove(observed_file)
run([os.path.join(objects, "Vscan_shift_tb")], os.path.join(out, "simulation.log"))
with open(observed_file) as handle:
    lines = [line.strip() for line in handle if line.strip()]
if len(lines) != cycles or any(len(line) != chain_count or set(line) - {"0", "1"} for line in lines):
    cannot_run(f"{observed_file} holds {len(lines)} readable lines for {cycles} cycles")
observed = [[int(line[chain_count - 1 - chain]) for chain in range(chain_count)] for line in lines]

# COMPARE
# After cycle c, scan_out holds the bit driven in cycle c - delay.
failed = bool(mismatches)
for chain in range(chain_count):
    flops, delay, invert, chain_mismatches = expected[chain]
    if flops == 0:
        print(f"SCAN chain {chain}: no flops in the chain files, FAIL")
        failed = True
        continue
    stream = [observed[cycle][chain] for cycle in range(cycles)]
    compared = range(delay, cycles)
    wrong = [cycle for cycle in compared if stream[cycle] != pattern[cycle - delay][chain] ^ invert]
    length = f"{flops} flops, {delay + 1} cycles"
    if not wrong:
        verdict = f"{chain_mismatches} mismatches with the netlist, FAIL" if chain_mismatches else "PASS"
        print(f"SCAN chain {chain}: {length}, {len(compared)} bits compared, {verdict}")
        continue
    failed = True
    lookalikes = []
    for shift in range(cycles // 2):
        for polarity in (0, 1):
            if all(stream[cycle] == pattern[cycle - shift][chain] ^ polarity for cycle in range(shift, cycles)):
                lookalikes.append(f"{shift + 1} cycles{' inverted' if polarity else ''}")
    seen = f"the stream fits {', '.join(lookalikes)}" if lookalikes else "the stream fits no chain length"
    print(f"SCAN chain {chain}: {length}, {len(wrong)} of {len(compared)} bits wrong, "
          f"first after cycle {wrong[0]}, {seen}, FAIL")

print(f"SCAN wall time {time.time() - started:.1f} s")
print("SCAN FAIL" if failed else "SCAN PASS")
sys.exit(1 if failed else 0)

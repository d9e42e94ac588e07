#!/usr/bin/env python3
# Run as: python3 scripts/xcheck.py --out build/xcheck [--replace RTL=COPY ...]
# Exit 0 on XCHECK PASS, 1 when the bench finds an unknown, 2 when the check could not run.
import argparse
import glob
import json
import os
import subprocess
import sys
import time

BENCH = "tb/pfb_top_xcheck_tb.sv"
BENCH_TOP = "pfb_top_xcheck_tb"
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"


def cannot_run(message):
    print(f"XCHECK ERROR {message}")
    print("XCHECK FAIL the check could not run")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

# SOURCES
with open(args.design) as handle:
    design = json.load(handle)
sources = list(design["files"])
for name in design.get("macros", []):
    model = f"macros/{name}.sv"
    if os.path.exists(model):
        sources.append(model)

for replacement in args.replace:
    original, copy = replacement.split("=", 1)
    if original not in sources:
        cannot_run(f"{original} is not a source of {design['top']}")
    sources[sources.index(original)] = copy
    print(f"XCHECK using {copy} in place of {original}")

missing = [path for path in sources + [BENCH] if not os.path.exists(path)]
if missing:
    cannot_run(f"missing sources: {' '.join(missing)}")

# The RTL instantiates kit cells in its clock and reset wrappers, so the kit's own
# four-state models are read as libraries.
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    cannot_run("FLOW_HOME is not set, the kit's cell models are not found")
cell_models = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS)))
if not cell_models:
    cannot_run(f"no cell models under {os.path.join(flow_home, CELL_MODELS)}")

# COMPILE
os.makedirs(args.out, exist_ok=True)
image = os.path.join(args.out, "xcheck.vvp")
if os.path.exists(image):
    os.remove(image)
command = ["iverilog", "-g2012", "-I", os.path.dirname(BENCH), "-o", image, "-s", BENCH_TOP, BENCH] + sources
for model in cell_models:
    command += ["-l", model]
start = time.time()
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    cannot_run(f"iverilog did not finish: {error}")
with open(os.path.join(args.out, "compile.log"), "w") as handle:
    handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
if compiled.returncode != 0 or not os.path.exists(image):
    print(compiled.stdout + compiled.stderr)
    cannot_run(f"iverilog exited with {compiled.returncode}, see {args.out}/compile.log")

# SIMULATE
try:
    simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    cannot_run(f"vvp did not finish: {error}")
with open(os.path.join(args.out, "simulation.log"), "w") as handle:
    handle.write(simulated.stdout + simulated.stderr)

lines = [line for line in simulated.stdout.splitlines() if line.startswith("XCHECK")]
for line in lines:
    print(line)
print(f"XCHECK wall time {time.time() - start:.1f} s")

verdicts = [line for line in lines if line == "XCHECK PASS" or line.startswith("XCHECK FAIL")]
if simulated.returncode != 0:
    cannot_run(f"vvp exited with {simulated.returncode}, see {args.out}/simulation.log")
if len(verdicts) != 1:
    cannot_run(f"the bench printed {len(verdicts)} verdicts, see {args.out}/simulation.log")
sys.exit(0 if verdicts[0] == "XCHECK PASS" else 1)

"""Runs scripts/resolve_sdc.py on each SDC of constraints/ with made-up clock arrivals, and on
SDC files that it must refuse. No layout is read: this checks the rewriting alone, while the
hand-off check (make handoff-check) compares the timing of a real hand-off.

Prints one PASS or FAIL line a case and exits 1 if any failed.
"""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

CONSTRAINTS = sorted(Path("constraints").glob("*.sdc"))
CLOCK_OF = re.compile(r"^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]", re.M)
# Made-up network latencies, early and late, in ps.
EARLY, LATE = 300.25, 350.5


def resolve(sdc, arrivals, out):
    return subprocess.run([sys.executable, "scripts/resolve_sdc.py", "--sdc", str(sdc), "--arrivals", str(arrivals),
                           "--corner", "SS", "--out", str(out)], capture_output=True, text=True)


def arrivals_for(sdc, folder):
    clocks = CLOCK_OF.findall(Path(sdc).read_text())
    path = Path(folder) / f"{Path(sdc).stem}.arrivals"
    path.write_text("".join(f"clock {clock} pin u_x/reg_{clock}/CLK mean 325.0 early {EARLY} late {LATE}\n"
                            for clock in clocks))
    return path


def expected_delays(sdc):
    """Every budget line of the original, with the value that the resolved file must give."""
    expected = []
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"^\s*set_(input|output)_delay \{\*\}\$\w+ (-max|-min) (-?[0-9.]+) (.*)$", line)
        if match:
            direction, side, budget, rest = match.groups()
            latency = LATE if side == "-max" else EARLY
            value = float(budget) + (latency if direction == "input" else -latency)
            expected.append((direction, side, round(value, 3), rest.strip()))
    return expected


def main():
    failures = 0
    if not CONSTRAINTS:
        print("FAIL resolve_sdc: no SDC in constraints/")
        sys.exit(1)
    with tempfile.TemporaryDirectory() as folder:
        for sdc in CONSTRAINTS:
            out = Path(folder) / f"{sdc.stem}_SS.sdc"
            result = resolve(sdc, arrivals_for(sdc, folder), out)
            problems = []
            if result.returncode != 0:
                problems.append(result.stderr.strip())
            else:
                text = out.read_text()
                live = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
                if re.search(r"sdc\.tcl|at_mean_arrival|\{\*\}", live):
                    problems.append("the install or a budget variable is still used")
                # A resolved budget follows the comment that derives it; the ADC port's
                # delays, which count from the pin, are kept as they are.
                got = []
                lines = text.splitlines()
                for previous, line in zip(lines, lines[1:]):
                    if not re.match(r"^\s*# .* latency of ", previous):
                        continue
                    match = re.match(r"^\s*set_(input|output)_delay -clock \w+ (-max|-min) (-?[0-9.]+) (.*)$", line)
                    if match:
                        direction, side, value, rest = match.groups()
                        got.append((direction, side, float(value), rest.strip()))
                if got != expected_delays(sdc):
                    problems.append(f"{len(got)} budgets resolved, not the {len(expected_delays(sdc))} expected values")
                if not live.rstrip().endswith("set_propagated_clock [all_clocks]"):
                    problems.append("the clocks are not propagated at the end")
            failures += bool(problems)
            print(f"{'FAIL' if problems else 'PASS'} resolve {sdc}: {'; '.join(problems) or 'every budget a number'}")

        # Bad inputs: a budget variable used in a form the script does not resolve, and an
        # arrival file without the clock that the SDC asks for. Each must be refused.
        sdc = Path("constraints/pfb_lane_func.sdc")
        arrivals = arrivals_for(sdc, folder)
        odd = Path(folder) / "odd.sdc"
        odd.write_text(sdc.read_text() + "set_max_delay 500 -from [get_ports rst_n] {*}$core\n")
        short = Path(folder) / "short.arrivals"
        short.write_text(arrivals.read_text().splitlines()[0] + "\n")
        for name, bad_sdc, bad_arrivals in (("a budget variable in set_max_delay", odd, arrivals),
                                             ("an arrival file without clk_half", sdc, short)):
            result = resolve(bad_sdc, bad_arrivals, Path(folder) / "bad.sdc")
            refused = result.returncode != 0 and "ERROR resolve_sdc" in result.stderr
            failures += not refused
            print(f"{'PASS' if refused else 'FAIL'} resolve refuses {name}"
                  f"{'' if refused else ': it wrote a file'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import threading
import time

LOG_DIR = "build/ci"
TAIL_LINES = 30

# CHECK GROUPS
# The groups run side by side and the checks of a group in order. The lane chain stays in
# one group because the early sign-off and the floorplan checks read the placed database
# that lane-gpl-check leaves. The function runs are held to 4 and 2 jobs because by default
# signoff ran up to 15 proofs at once. With the lane's global placement on 8 threads the
# schedule then keeps about 6 threads busy on average and up to 14 at its peak.
GROUPS = [
    [
        ("lane global placement", "make lane-gpl-check"),
        ("lane early", "make lane-early"),
        ("floorplan targets", "make floorplan-check"),
        ("floorplan check rejects a bad input", "make floorplan-check-bad"),
    ],
    [
        ("top function", "signoff run signoff/pfb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/pfb_top.function"),
    ],
    [
        ("model self-test", "python3 model/pfb_model.py --self-test"),
        ("cases regenerate", "make cases-check"),
        ("lane function", "signoff run signoff/pfb_lane.toml --only lock,design,bench,coverage,mutants -j 2 --out build/ci/pfb_lane.function"),
        ("top early", "make top-early"),
        ("four-state run", "make xcheck"),
        ("four-state run rejects a bad input", "make xcheck-bad"),
        ("hand-off SDC resolution", "python3 scripts/test_resolve_sdc.py"),
    ],
]

print_lock = threading.Lock()


def log_path(name):
    return os.path.join(LOG_DIR, re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")


# make's directory lines and OpenROAD's SWIG leak notes come after the verdict, so they
# are left out of what is printed.
NOISE = re.compile(r"^make\[\d+\]: (Entering|Leaving) directory|^swig/python detected a memory leak")
VERDICT = re.compile(r"\b(PASS|FAIL|ERROR|PARTIAL)\b|missed")


def log_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return [line.rstrip() for line in handle if line.strip() and not NOISE.match(line)]
    except OSError as error:
        return [f"log not readable: {error}"]


def verdict_line(lines):
    matches = [line for line in lines if VERDICT.search(line)]
    line = (matches or lines or ["(empty log)"])[-1]
    return line if len(line) <= 160 else line[:156] + " ..."


def run_check(name, command):
    log = log_path(name)
    start = time.time()
    cpu = 0.0
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, shell=True, stdin=subprocess.DEVNULL,
                                       stdout=handle, stderr=subprocess.STDOUT)
            _, status, usage = os.wait4(process.pid, 0)
        returncode = process.returncode = os.waitstatus_to_exitcode(status)
        cpu = usage.ru_utime + usage.ru_stime
        note = None
    except OSError as error:
        returncode = None
        note = f"could not start: {error}"
    seconds = time.time() - start

    passed = returncode == 0
    verdict = "PASS" if passed else "FAIL"
    with print_lock:
        print(f"CHECK {verdict} {name} ({seconds:.0f} s, {cpu:.0f} s CPU): {command}", flush=True)
        if note:
            print(f"  {note}")
        elif passed:
            print(f"  {verdict_line(log_lines(log))}")
        else:
            print(f"  exit {returncode}, last lines of {log}:")
            for line in log_lines(log)[-TAIL_LINES:] or ["(empty log)"]:
                print(f"  | {line}")
        sys.stdout.flush()
    return passed, seconds


def run_group(checks, results):
    for name, command in checks:
        try:
            results[name] = run_check(name, command)
        except Exception as error:
            with print_lock:
                print(f"CHECK FAIL {name}: runner error {error!r}", flush=True)
            results[name] = (False, 0.0)


def main():
    only = set(sys.argv[1:])
    groups = [[check for check in group if not only or check[0] in only] for group in GROUPS]
    names = [name for group in groups for name, _ in group]
    unknown = only - set(names)
    if unknown:
        print(f"no such check: {', '.join(sorted(unknown))}")
        return 1
    os.makedirs(LOG_DIR, exist_ok=True)

    start = time.time()
    results = {}
    threads = [threading.Thread(target=run_group, args=(group, results)) for group in groups if group]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    seconds = time.time() - start

    # SUMMARY
    # A check that left no result, for any reason, counts as failed.
    print(f"\n{'check':40} {'verdict':8} {'seconds':>8}")
    failed = 0
    for name in names:
        passed, check_seconds = results.get(name, (False, 0.0))
        failed += not passed
        print(f"{name:40} {'PASS' if passed else 'FAIL':8} {check_seconds:8.0f}")
    print(f"{'total wall time':49} {seconds:8.0f}")
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

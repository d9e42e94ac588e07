#!/usr/bin/env python3
import subprocess
import sys
import time

CHECKS = [
    ("model self-test", "python3 model/pfb_model.py --self-test"),
    ("cases regenerate", "make cases-check"),
    ("lane function", "signoff run signoff/pfb_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/pfb_lane.function"),
    ("top function", "signoff run signoff/pfb_top.toml --only lock,design,bench,coverage,mutants --out build/ci/pfb_top.function"),
    ("lane global placement", "make lane-gpl-check"),
    ("lane early", "make lane-early"),
    ("top early", "make top-early"),
    ("floorplan targets", "make floorplan-check"),
    ("floorplan check rejects a bad input", "make floorplan-check-bad"),
    ("four-state run", "make xcheck"),
    ("four-state run rejects a bad input", "make xcheck-bad"),
]


def main():
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for name, command in CHECKS:
        if only and name not in only:
            continue
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"CHECK {verdict} {name} ({seconds:.0f} s): {command}", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Compare the hand-off's timing with the project's own, for one level, corner and mode.

Reads two files of scripts/timing_figures.tcl: the reference, from the routed database with
the SDC of constraints/, and the check, from the hand-off's files alone. They must give the
same worst setup and hold slack within the tolerance, the same number of timed setup and hold
endpoints, the same endpoints, and each endpoint's setup and hold slack within the tolerance.
Prints one PASS or FAIL line, with the figures, and exits 1 on a FAIL.

Usage: python3 scripts/handoff_compare.py --name NAME --reference FILE --check FILE [--tolerance PS]
"""

import argparse
import sys
from pathlib import Path


def read(path):
    worst, timed, endpoints = {}, {}, {}
    if not Path(path).is_file():
        raise ValueError(f"{path} is missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
            worst[words[1]] = float(words[2])
        elif len(words) == 3 and words[0] == "timed" and words[1] in ("setup", "hold"):
            timed[words[1]] = int(words[2])
        elif len(words) == 4 and words[0] == "endpoint":
            endpoints[words[1]] = tuple(None if word == "untimed" else float(word) for word in words[2:])
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if set(worst) != {"setup", "hold"} or set(timed) != {"setup", "hold"} or not endpoints:
        raise ValueError(f"{path} lacks a worst slack, a count of timed endpoints or the endpoints")
    return worst, timed, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    try:
        reference = read(args.reference)
        check = read(args.check)
    except ValueError as error:
        print(f"FAIL hand-off timing {args.name}: {error}")
        sys.exit(1)
    (ref_worst, ref_timed, ref_ends), (chk_worst, chk_timed, chk_ends) = reference, check

    problems = []
    for side in ("setup", "hold"):
        if abs(ref_worst[side] - chk_worst[side]) > args.tolerance:
            problems.append(f"worst {side} {chk_worst[side]:.3f} ps against {ref_worst[side]:.3f}")
        if ref_timed[side] != chk_timed[side]:
            problems.append(f"{chk_timed[side]} timed {side} endpoints against {ref_timed[side]}")
    missing = sorted(set(ref_ends) - set(chk_ends))
    extra = sorted(set(chk_ends) - set(ref_ends))
    if missing:
        problems.append(f"{len(missing)} endpoints missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} endpoints not in the reference, such as {extra[0]}")
    largest, where, differing = 0.0, "", 0
    for name in sorted(set(ref_ends) & set(chk_ends)):
        for side, ref_slack, chk_slack in zip(("setup", "hold"), ref_ends[name], chk_ends[name]):
            if (ref_slack is None) != (chk_slack is None):
                differing += 1
                where = where or f"{name} {side} timed on one side only"
                continue
            if ref_slack is None:
                continue
            difference = abs(ref_slack - chk_slack)
            if difference > args.tolerance:
                differing += 1
            if difference > largest:
                largest, where = difference, f"{name} {side} {chk_slack:.3f} ps against {ref_slack:.3f}"
    if differing:
        problems.append(f"{differing} endpoint slacks differ by more than {args.tolerance} ps, most at {where}")

    figures = (f"worst setup {chk_worst['setup']:.3f} ps (reference {ref_worst['setup']:.3f}), "
               f"worst hold {chk_worst['hold']:.3f} ps (reference {ref_worst['hold']:.3f}), "
               f"{chk_timed['setup']} setup and {chk_timed['hold']} hold endpoints timed, "
               f"largest endpoint difference {largest:.4f} ps")
    if problems:
        print(f"FAIL hand-off timing {args.name}: {'; '.join(problems)}; {figures}")
        sys.exit(1)
    print(f"PASS hand-off timing {args.name}: {figures}")


if __name__ == "__main__":
    main()

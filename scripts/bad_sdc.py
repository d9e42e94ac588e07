"""Write a copy of a resolved SDC with one fault, for the hand-off check's bad runs.

drop-generated-clock: the create_generated_clock command (with its continuation lines) is
left out. widen-output-budget: the first maximum output delay gets 50 ps more. The script
stops if the file has no such line, so a bad run cannot pass for want of its fault.

Usage: python3 scripts/bad_sdc.py drop-generated-clock|widen-output-budget IN OUT
"""

import re
import sys
from pathlib import Path


def drop_generated_clock(lines):
    kept, dropping, found = [], False, False
    for line in lines:
        if line.startswith("create_generated_clock"):
            dropping, found = True, True
        if dropping:
            dropping = line.rstrip().endswith("\\")
            continue
        kept.append(line)
    return kept, found


def widen_output_budget(lines):
    pattern = re.compile(r"^(\s*set_output_delay .*-max )(-?[0-9.]+)(\s.*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines = list(lines)
            lines[index] = f"{match.group(1)}{float(match.group(2)) + 50:.3f}{match.group(3)}"
            return lines, True
    return lines, False


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("drop-generated-clock", "widen-output-budget"):
        sys.exit(__doc__)
    fault, source, target = sys.argv[1:]
    change = drop_generated_clock if fault == "drop-generated-clock" else widen_output_budget
    lines, found = change(Path(source).read_text().splitlines())
    if not found:
        sys.exit(f"ERROR bad_sdc: {source} has no line for the fault {fault}")
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"{target}: {source} with the fault {fault}")


if __name__ == "__main__":
    main()

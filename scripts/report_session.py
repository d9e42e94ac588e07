import argparse
import sys
from pathlib import Path

from openroad import Design, Tech


def arguments(description, targets=True):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True, help="the corner's Liberty files, separated by spaces")
    if targets:
        parser.add_argument("--targets", required=True)
    parser.add_argument("--report", required=True)
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef")
    parasitics.add_argument("--estimate", metavar="RC_SCRIPT", help="estimate placement parasitics after sourcing this")
    return parser


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


# OpenROAD returns a Tcl error as if it were a result, so every command is caught here.
def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::report_result")
    result = design.evalTclString("set ::report_result")
    if status != "0":
        fail(f"{command.strip().splitlines()[0]}: {result}")
    return result


# SESSION
# One corner's Liberty, the database, the parasitics and the SDC as read after the tree.
def open_design(args):
    libraries = args.liberty.split()
    if not libraries:
        fail(f"no Liberty files for corner {args.corner}")
    for path in [*libraries, args.database, args.sdc, args.spef or args.estimate]:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    tech = Tech()
    for path in libraries:
        tech.readLiberty(path)
    design = Design(tech)
    tcl(design, f"read_db {{{args.database}}}")
    block = design.getBlock()
    if block is None or block.getName() != args.level:
        fail(f"{args.database} holds {block.getName() if block else 'no block'}, not {args.level}")

    # A load that the SDC sets after the parasitics is timed wrongly until they are read
    # again, so they are read on both sides of the SDC.
    load_parasitics(design, args)
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {{{args.sdc}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    load_parasitics(design, args)

    # The Tech object must outlive the session, or its destructor takes the database along.
    return tech, design


def load_parasitics(design, args):
    if args.spef:
        tcl(design, f"read_spef {{{args.spef}}}")
    else:
        tcl(design, f"source {{{args.estimate}}}")
        tcl(design, "estimate_parasitics -placement")


def parasitics_note(args):
    return f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement (no SPEF)"


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)
    print(text, end="")

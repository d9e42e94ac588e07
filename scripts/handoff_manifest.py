import argparse
import datetime
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Untracked files count as changes, because an untracked make file is read by the build too.
def checkout():
    head = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    return head + ("-dirty" if changes else ""), len(changes)


# A SPEF states the time of its writing, so that line is left out of the comparison.
def body(path):
    with open(path, "rb") as handle:
        return [line for line in handle if not line.startswith(b"*DATE")]


# A Liberty file states its library name and its nominal process, voltage and temperature in
# its head; each of the four must be there.
LIBERTY_HEAD = {
    "library": re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)"),
    "process": re.compile(r"^\s*nom_process\s*:\s*([-0-9.]+)"),
    "voltage": re.compile(r"^\s*nom_voltage\s*:\s*([-0-9.]+)"),
    "temperature": re.compile(r"^\s*nom_temperature\s*:\s*([-0-9.]+)"),
}


def liberty_corner(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            for key, pattern in LIBERTY_HEAD.items():
                match = pattern.match(line)
                if match and key not in found:
                    found[key] = match.group(1)
            if len(found) == len(LIBERTY_HEAD) or number > 2000:
                break
    missing = [key for key in LIBERTY_HEAD if key not in found]
    if missing:
        fail(f"{path} states no {', '.join(missing)} in its first 2000 lines")
    return (f"library {found['library']}, process {float(found['process']):g}, "
            f"{float(found['voltage']):g} V, {float(found['temperature']):g} C")


def comparison(folder, pair):
    name, _, reference = pair.partition("=")
    if not Path(reference).is_file():
        fail(f"{reference} is missing, so {name} cannot be compared with it")
    if sha256(folder / name) == sha256(reference):
        return f"{name} is identical to {reference}"
    if body(folder / name) == body(reference):
        return f"{name} is identical to {reference} apart from the *DATE line"
    return f"{name} differs from {reference}"


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their sizes, hashes and commits.")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--files", action="append", nargs="+", default=[], metavar="COMMIT PATH",
                        help="the commit that built the files that follow, or 'checkout' for this checkout's")
    parser.add_argument("--source", action="append", default=[], help="where an input came from")
    parser.add_argument("--compare", action="append", default=[], metavar="FILE=REFERENCE")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], metavar="PATH",
                        help="a Liberty file of the folder, whose corner the manifest states")
    parser.add_argument("--kit-liberty", action="append", nargs=2, default=[], metavar=("CORNER", "PATH"),
                        help="one of the kit's Liberty files of a corner, whose corner the manifest states")
    args = parser.parse_args()

    commit, changes = checkout()
    built = {}
    for group in args.files:
        origin = commit if group[0] == "checkout" else git("rev-parse", "--verify", f"{group[0]}^{{commit}}").strip()
        for name in group[1:]:
            built[name] = origin

    # Every listed file must be there, and nothing else may be.
    present = {str(path.relative_to(args.folder)) for path in args.folder.rglob("*") if path.is_file()}
    present.discard("MANIFEST.txt")
    missing = sorted(set(built) - present)
    unlisted = sorted(present - set(built))
    if missing:
        fail(f"missing from {args.folder}: {' '.join(missing)}")
    if unlisted:
        fail(f"not listed for {args.folder}: {' '.join(unlisted)}")

    rows = [("path", "bytes", "sha256", "commit")]
    rows += [(name, str((args.folder / name).stat().st_size), sha256(args.folder / name), built[name])
             for name in sorted(built)]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]

    tree = "clean" if changes == 0 else f"not clean, {changes} paths changed or untracked"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["Ponza-PFB hand-off views", "",
             f"Checkout: {commit} (working tree {tree})", f"Written: {written}", "", "Sources:"]
    lines += [f"- {source}" for source in args.source]
    lines += ["", "Notes:"]
    lines += [f"- {note}" for note in args.note]
    lines += [f"- {comparison(args.folder, pair)}" for pair in args.compare]
    if args.liberty or args.kit_liberty:
        lines += ["", "Liberty corners (as each file states them):"]
        for name in args.liberty:
            if name not in built:
                fail(f"{name} is not a listed file")
            lines.append(f"- {name}: {liberty_corner(args.folder / name)}")
        for corner, path in args.kit_liberty:
            lines.append(f"- the kit's cell Liberty at {corner}, such as {Path(path).name}: {liberty_corner(path)}")
    lines.append("")
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2]), row[3]]))
    (args.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"hand-off manifest: {len(built)} files in {args.folder}/MANIFEST.txt")


if __name__ == "__main__":
    main()

"""Give each committed file the date of its content, not of its checkout.

The flow's make rules compare dates, and a fresh checkout dates every file at the checkout,
which would rebuild every stage. This script keeps a record in build/content_dates.json of
each tracked file's SHA-256 and the date that it gave the file. A file whose content is
unchanged gets its recorded date back; a new or changed file keeps its present date, which
becomes its recorded one. A stage thus runs again when its inputs' content changes.

Usage: python3 scripts/content_dates.py [RECORD]
"""

import hashlib
import json
import os
import subprocess
import sys


def main():
    record_path = sys.argv[1] if len(sys.argv) > 1 else "build/content_dates.json"
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        print("content dates: not a git checkout, so every file keeps its date")
        return
    files = listing.stdout
    names = [name for name in files.decode().split("\0") if name and os.path.isfile(name)]
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}
    restored = changed = 0
    for name in names:
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        entry = record.get(name)
        if entry and entry["sha256"] == digest:
            if os.stat(name).st_mtime_ns != entry["mtime_ns"]:
                os.utime(name, ns=(entry["mtime_ns"], entry["mtime_ns"]))
                restored += 1
        else:
            record[name] = {"sha256": digest, "mtime_ns": os.stat(name).st_mtime_ns}
            changed += 1
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    # Parallel make runs may write the record at once, so each writes its own temporary file.
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    print(f"content dates: {restored} files given their content's date, {changed} new or changed")


if __name__ == "__main__":
    main()

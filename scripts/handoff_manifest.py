#!/usr/bin/env python3
"""Write the hand-off manifest: every file with its source, run, commit and sha256."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

WITHDRAWN = "fakeram_256x128"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        sys.exit("handoff_manifest: not in a git checkout")
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + ("+uncommitted" if changes else "")


def stamp(path):
    time = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return time.strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--entry", action="append", required=True, help="NAME:SOURCE:LOG")
    parser.add_argument("--withdrawn-check", required=True)
    parser.add_argument("--gds-check", required=True)
    arguments = parser.parse_args()

    faults = []
    files = {}
    head = commit()
    for entry in arguments.entry:
        name, source, log = entry.split(":")
        path = os.path.join(arguments.out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{name} is missing or empty")
            continue
        if not os.path.isfile(log):
            faults.append(f"{name}: the log {log} of the session that wrote it is missing")
            continue
        files[name] = {
            "source": source,
            "written_by": log,
            "written_at": stamp(log),
            "bytes": os.path.getsize(path),
            "sha256": digest(path),
        }

    # The kit copy must list both released shapes and not the withdrawn one.
    kit = json.load(open(os.path.join(arguments.out, "kit", "manifest.json")))
    kit_macros = sorted({os.path.splitext(os.path.basename(name))[0] for name in kit
                         if "fakeram" in name or "fakeregfile" in name})
    if any(WITHDRAWN in name for name in kit):
        faults.append(f"the kit copy lists {WITHDRAWN}")
    if kit_macros != ["fakeram_256x64", "fakeregfile_128x64"]:
        faults.append(f"the kit copy's macros are {kit_macros}")

    # A withdrawn macro that signoff/pending lists leaves its check OPEN. The
    # views are still written, with that line in the manifest.
    checks = {}
    accepted = {"withdrawn": ("WITHDRAWN PASS", "WITHDRAWN OPEN "), "gds": ("gds_cells: PASS",)}
    for label, path in (("withdrawn", arguments.withdrawn_check), ("gds", arguments.gds_check)):
        lines = open(path).read().splitlines()
        checks[label] = lines[-1] if lines else ""
        if not checks[label].startswith(accepted[label]):
            faults.append(f"the {label} check did not pass: {checks[label]}")
        elif checks[label].startswith("WITHDRAWN OPEN "):
            print(f"handoff_manifest: the {label} check is open: {checks[label]}")

    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}")
        sys.exit(1)

    manifest = {
        "run": arguments.run,
        "commit": head,
        "commit_note": "the checkout at which make found every file current",
        "kit_macros": kit_macros,
        "checks": checks,
        "files": files,
    }
    with open(os.path.join(arguments.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"handoff_manifest: {len(files)} files in {arguments.out}, run {arguments.run}, commit {head}")


if __name__ == "__main__":
    main()

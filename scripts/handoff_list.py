#!/usr/bin/env python3
"""List a hand-off folder with hashes and the commit, and hold its SDC to sign-off's.

usage: handoff_list.py FOLDER SIGNOFF_REPORT_JSON

Exits 1 when a required view is missing or empty, or when a mode's SDC
differs from the one that the sign-off run read. A missing report is stated
in the list and fails too, unless HANDOFF_NO_REPORT=1 is set.
"""

import hashlib
import json
import os
import subprocess
import sys

# The grade's functional constraints (HANDOFF_FUNC_SDC); scan shift is the
# same in every grade.
FUNC_SDC = os.environ.get("HANDOFF_FUNC_SDC", "constraints/func.sdc")

REQUIRED = [
    ("scppm_slice.odb", "routed database"),
    ("scppm_slice.def", "routed DEF"),
    ("scppm_slice.gds", "GDS, macros as empty cells"),
    ("scppm_slice.lef", "LEF abstract"),
    ("scppm_slice_slow.lib", "Liberty timing view, SS"),
    ("scppm_slice_fast.lib", "Liberty timing view, FF"),
    ("scppm_slice.v", "final netlist"),
    ("scppm_slice_slow.spef", "SPEF, SS"),
    ("scppm_slice_fast.spef", "SPEF, FF"),
    (os.path.basename(FUNC_SDC), "constraints, functional mode"),
    ("shift.sdc", "constraints, scan mode"),
    ("ports.tcl", "port drivers and loads, sourced by both SDC files"),
    ("scppm_slice_scan_chains.tsv", "scan chains: order, clock tree and inversion of every bit"),
    ("scppm_slice_func_slow.sdc", "standalone constraints, functional mode, SS"),
    ("scppm_slice_func_fast.sdc", "standalone constraints, functional mode, FF"),
    ("scppm_slice_shift_slow.sdc", "standalone constraints, scan mode, SS"),
    ("scppm_slice_shift_fast.sdc", "standalone constraints, scan mode, FF"),
    ("spares.tsv", "spare cells: master, place and island of each, and the spares in use"),
    ("spare_leaves.tsv", "nearest clock leaf of every branch for each spare island"),
]
SDC_SOURCES = {os.path.basename(FUNC_SDC): FUNC_SDC, "shift.sdc": "constraints/shift.sdc"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, report_path = sys.argv[1:]
    status = 0
    print(f"release: {os.environ.get('HANDOFF_RELEASE', 'unknown')}")
    print(f"grade: {os.environ.get('HANDOFF_GRADE', 'unknown')}")
    print(f"commit: {commit()}")
    print()
    print(f"{'file':27s} {'bytes':>12s}  sha256{' ' * 60}content")
    for name, what in REQUIRED:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"{name:27s} {'MISSING':>12s}  {'-':66s}{what}")
            status = 1
            continue
        print(f"{name:27s} {os.path.getsize(path):12d}  {digest(path)}  {what}")

    print()
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            inputs = json.load(handle).get("inputs", {})
        for name, source in SDC_SOURCES.items():
            path = os.path.join(folder, name)
            read = inputs.get(source)
            if read is None:
                print(f"FAIL  {name}: the sign-off report lists no {source}")
                status = 1
            elif not os.path.isfile(path) or digest(path) != read:
                print(f"FAIL  {name} differs from the {source} that sign-off read")
                status = 1
            else:
                print(f"PASS  {name} is the {source} that sign-off read ({report_path})")
    elif os.environ.get("HANDOFF_NO_REPORT") == "1":
        print(f"NOTE  no sign-off report at {report_path}: the SDC files are not compared")
    else:
        print(f"FAIL  no sign-off report at {report_path} to compare the SDC files with")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()

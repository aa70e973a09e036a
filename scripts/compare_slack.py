#!/usr/bin/env python3
"""Compare the interface slack tables that port_timing.tcl wrote for two SDC files.

usage: compare_slack.py [--tolerance PS] LABEL REFERENCE CANDIDATE [LABEL REFERENCE CANDIDATE ...]

Each table has one row per interface and check: name, setup or hold, slack
in ps (or "untimed"). Exits 1 when a row is missing from either table, is
timed in one and not the other, or differs by more than the tolerance.
"""

import argparse
import os
import sys


def read_table(path):
    rows = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                name, kind, slack = line.rstrip("\n").split("\t")
                rows[(name, kind)] = None if slack == "untimed" else float(slack)
    return rows


def show(value):
    if value is None or value == "missing":
        return value or "untimed"
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("triples", nargs="+")
    args = parser.parse_args()
    if len(args.triples) % 3:
        sys.exit(__doc__)

    failures = 0
    print(f"{'mode and corner':16s} {'interface':44s} {'check':5s} {'sign-off':>10s} {'standalone':>10s} {'diff':>7s}")
    for start in range(0, len(args.triples), 3):
        label, reference_path, candidate_path = args.triples[start:start + 3]
        reference = read_table(reference_path)
        candidate = read_table(candidate_path)
        for path, rows in ((reference_path, reference), (candidate_path, candidate)):
            if not rows:
                print(f"{label:16s} no figures in {path}  FAIL")
                failures += 1
        keys = list(reference) + [key for key in candidate if key not in reference]
        for name, kind in keys:
            ours = reference.get((name, kind), "missing")
            theirs = candidate.get((name, kind), "missing")
            if "missing" in (ours, theirs) or (ours is None) != (theirs is None):
                difference, bad = "-", True
            elif ours is None:
                difference, bad = "-", False
            else:
                difference, bad = f"{theirs - ours:+.4f}", abs(theirs - ours) > args.tolerance
            failures += bad
            print(f"{label:16s} {name:44s} {kind:5s} {show(ours):>10s} {show(theirs):>10s} "
                  f"{difference:>7s}{'  FAIL' if bad else ''}")

    if failures:
        print(f"FAIL  {failures} slack figures differ by more than {args.tolerance} ps")
        return 1
    print(f"PASS  every slack figure agrees within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst setup slack by cone class from the table of cones_by_unit.tcl.

usage: cones_by_unit.py TABLE [--near PS]

Each endpoint goes to the first class whose rule matches. Exits 1 on a line
that does not parse or a table without endpoints.
"""

import argparse
import re
import sys

# Rules on (start, end, start clock, end clock), first match wins
CLASSES = [
    ("reset", lambda s, e, sc, ec: s == "rst" or re.search(r"u_clock_reset\.rst", s)),
    ("scan ports in func", lambda s, e, sc, ec: s.startswith("scan_in") or e.startswith("scan_out")),
    ("phase outputs", lambda s, e, sc, ec: e in ("clk_in_phase", "clk_out_phase")),
    ("ingress", lambda s, e, sc, ec: s.startswith("in_") or e.startswith("in_") or e.startswith("u_ingress.")),
    ("channel-memory crossing", lambda s, e, sc, ec: sc != ec and ("clk_in" in (sc, ec))),
    ("egress", lambda s, e, sc, ec: s.startswith("out_") or e.startswith("out_") or e.startswith("u_egress.")
        or "clk_out" in (sc, ec)),
    ("macro read paths", lambda s, e, sc, ec: "u_macro/" in s),
    ("macro inputs", lambda s, e, sc, ec: "u_macro/" in e),
    ("inner SISO recursions", lambda s, e, sc, ec: re.match(r"u_inner_siso\..*\.(alpha|beta)\[", e)),
    ("inner SISO, other", lambda s, e, sc, ec: e.startswith("u_inner_siso.")),
    ("outer ACS", lambda s, e, sc, ec: re.match(r"u_outer_siso\..*\.(alpha|beta|total)\[", e)),
    ("outer SISO, other", lambda s, e, sc, ec: e.startswith("u_outer_siso.")),
    ("channel memory", lambda s, e, sc, ec: e.startswith("u_channel_memory.")),
    ("interleaver", lambda s, e, sc, ec: e.startswith("u_interleaver.")),
    ("decode control", lambda s, e, sc, ec: e.startswith("u_decode_control.")),
    ("other", lambda s, e, sc, ec: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--near", type=float, default=50.0, help="count endpoints below this slack (ps)")
    args = parser.parse_args()
    worst = {}
    counts = {}
    rows = 0
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "start", "end"]:
            sys.exit(f"{args.table}: not a cone table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.table}:{number}: {len(fields)} fields, expected {len(header)}")
            slack, start, end, start_clock, end_clock, cells, cell_ps, wire_ps = fields[:8]
            slack = float(slack)
            rows += 1
            name = next(name for name, rule in CLASSES if rule(start, end, start_clock, end_clock))
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end, int(cells), float(cell_ps), float(wire_ps))
            if slack < args.near:
                counts[name] = counts.get(name, 0) + 1
    if rows == 0:
        sys.exit(f"{args.table}: no endpoints")
    print(f"{'class':26s} {'worst ps':>9s} {'below ' + str(int(args.near)):>9s} {'cells':>6s} "
          f"{'cell ps':>8s} {'wire ps':>8s}  worst path")
    for name, _ in CLASSES:
        if name not in worst:
            print(f"{name:26s} {'-':>9s} {0:9d}  (not among the {rows} worst endpoints)")
            continue
        slack, start, end, cells, cell_ps, wire_ps = worst[name]
        print(f"{name:26s} {slack:9.1f} {counts.get(name, 0):9d} {cells:6d} {cell_ps:8.1f} {wire_ps:8.1f}  "
              f"{start} -> {end}")
    print(f"{rows} endpoints read")


if __name__ == "__main__":
    main()

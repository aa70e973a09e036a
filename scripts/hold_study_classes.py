#!/usr/bin/env python3
import argparse
import csv
import math
import sys

CLASSES = ["shift, same branch", "shift, across branches", "shift, from scan_in", "macro input",
           "functional", "scan enable", "output", "other"]


def read_relations(path):
    relation = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            relation[row["capture"]] = row["relation"]
    return relation


def endpoint_class(pin, relation):
    if "/" not in pin:
        return "output"
    cell, name = pin.rsplit("/", 1)
    if cell.endswith("u_macro") and name != "clk":
        return "macro input"
    if name == "SI":
        kind = relation.get(cell, "")
        if kind == "same branch":
            return "shift, same branch"
        if kind == "from scan_in":
            return "shift, from scan_in"
        return "shift, across branches"
    if "_lockup" in cell and name == "D":
        return "shift, across branches"
    if name == "SE":
        return "scan enable"
    if name in ("D", "ENA"):
        return "functional"
    return "other"


# Worst slack of each endpoint over path groups, by corner, in ps
def read_flow(path, side="min"):
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["side"] != side:
                continue
            key = (row["corner"], row["endpoint"])
            slack = float(row["slack"])
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


def read_signoff(path, side="min"):
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            slack = float(fields[4]) * 1000.0
            pin = fields[5]
            if pin not in worst or slack < worst[pin]:
                worst[pin] = slack
    return worst


def percentile(values, fraction):
    ordered = sorted(values)
    index = fraction * (len(ordered) - 1)
    low = math.floor(index)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def stage_table(name, path, relation, margin):
    worst = read_flow(path)
    both = {}
    for (corner, pin), slack in worst.items():
        both.setdefault(pin, {})[corner] = slack
    rows = {}
    for pin, corners in both.items():
        slack = min(corners.values())
        binding = min(corners, key=corners.get)
        rows.setdefault(endpoint_class(pin, relation), []).append((slack, binding, corners))
    print(f"\nSTAGE {name}: hold slack before the repair, both corners in one session (ps)")
    print(f"{'class':26} {'ends<150':>8} {'worst':>8} {'1%':>7} {'5%':>7} {'median':>7} "
          f"{'<margin':>8} {'<0':>6} {'worst ff':>9} {'worst ss':>9} {'ss binds':>8}")
    for kind in CLASSES:
        items = rows.get(kind, [])
        if not items:
            continue
        slacks = [item[0] for item in items]
        fast = [item[2]["fast"] for item in items if "fast" in item[2]]
        slow = [item[2]["slow"] for item in items if "slow" in item[2]]
        under = [item for item in items if item[0] < margin]
        print(f"{kind:26} {len(items):8d} {min(slacks):8.1f} {percentile(slacks, 0.01):7.1f} "
              f"{percentile(slacks, 0.05):7.1f} {percentile(slacks, 0.5):7.1f} {len(under):8d} "
              f"{sum(1 for s in slacks if s < 0):6d} {min(fast) if fast else math.nan:9.1f} "
              f"{min(slow) if slow else math.nan:9.1f} {sum(1 for item in under if item[1] == 'slow'):8d}")


def compare(pairs, relation, limit, out):
    print(f"\nFLOW MINUS SIGN-OFF on the final layout, endpoints with sign-off hold slack below {limit} ps (ps)")
    print(f"{'mode/corner':12} {'class':26} {'ends':>6} {'min':>7} {'1%':>7} {'5%':>7} {'median':>7} "
          f"{'95%':>7} {'99%':>7} {'max':>7}")
    table = csv.writer(out, delimiter="\t")
    table.writerow(["mode", "corner", "class", "endpoint", "flow", "signoff", "difference"])
    for label, flow_path, corner, signoff_path in pairs:
        flow = read_flow(flow_path)
        signoff = read_signoff(signoff_path)
        differences = {}
        for pin, signoff_slack in signoff.items():
            if signoff_slack >= limit or (corner, pin) not in flow:
                continue
            kind = endpoint_class(pin, relation)
            difference = flow[(corner, pin)] - signoff_slack
            differences.setdefault(kind, []).append(difference)
            table.writerow([*label.split("/"), kind, pin, f"{flow[(corner, pin)]:.2f}",
                            f"{signoff_slack:.2f}", f"{difference:.2f}"])
        for kind in CLASSES:
            values = differences.get(kind, [])
            if not values:
                continue
            print(f"{label:12} {kind:26} {len(values):6d} {min(values):7.1f} {percentile(values, 0.01):7.1f} "
                  f"{percentile(values, 0.05):7.1f} {percentile(values, 0.5):7.1f} "
                  f"{percentile(values, 0.95):7.1f} {percentile(values, 0.99):7.1f} {max(values):7.1f}")


# MARGIN
# An endpoint passes sign-off when its flow slack, less the largest amount by
# which the flow reads it better than sign-off, stays at zero or above. Each
# side takes the worst of its corners. With one flow file per mode the
# difference is the timer's alone; with the flow constraints against every
# mode it also holds what the modes' constraints change.
def worst_pins(rows, signoff=False):
    worst = {}
    for key, slack in rows.items():
        pin = key if signoff else key[1]
        worst[pin] = min(slack, worst.get(pin, slack))
    return worst


def margin(title, pairs, relation, limit, near, allowance):
    differences = {}
    for flow_path, signoff_paths in pairs:
        flow = worst_pins(read_flow(flow_path))
        signoff = {}
        for path in signoff_paths:
            for pin, slack in read_signoff(path).items():
                signoff[pin] = min(slack, signoff.get(pin, slack))
        for pin, signoff_slack in signoff.items():
            if signoff_slack >= limit or pin not in flow:
                continue
            difference = flow[pin] - signoff_slack
            if pin not in differences or difference > differences[pin][0]:
                differences[pin] = (difference, signoff_slack)
    by_class = {}
    for pin, (difference, signoff_slack) in differences.items():
        by_class.setdefault(endpoint_class(pin, relation), []).append((difference, signoff_slack, pin))
    print(f"\nMARGIN {title} (allowance {allowance} ps; near: sign-off slack below {near} ps)")
    print(f"{'class':26} {'ends':>6} {'median':>7} {'99.9%':>7} {'max':>7} {'near':>5} {'max near':>8} "
          f"{'margin':>7}  worst endpoint")
    overall = 0.0
    for kind in CLASSES:
        items = by_class.get(kind, [])
        if not items:
            continue
        values = [item[0] for item in items]
        top = max(items)
        close = [item for item in items if item[1] < near]
        top_close = max(close)[0] if close else math.nan
        needed = max(0.0, top[0]) + allowance
        overall = max(overall, needed)
        print(f"{kind:26} {len(items):6d} {percentile(values, 0.5):7.1f} {percentile(values, 0.999):7.1f} "
              f"{top[0]:7.1f} {len(close):5d} {top_close:8.1f} {needed:7.1f}  {top[2]} "
              f"(sign-off {top[1]:.1f})")
    print(f"{'all classes':26} {overall:54.1f}")


def main():
    parser = argparse.ArgumentParser(description="Hold slack by endpoint class")
    parser.add_argument("--relations", required=True, help="SI path table of the cell growth count")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=TSV")
    parser.add_argument("--compare", action="append", default=[], metavar="MODE/CORNER=FLOW_TSV:CORNER:SIGNOFF_TSV")
    parser.add_argument("--margin", action="append", default=[], metavar="TITLE=FLOW_TSV:SIGNOFF_TSV,...",
                        help="repeat a title to join several modes under it")
    parser.add_argument("--near", type=float, default=30.0)
    parser.add_argument("--hold-margin", type=float, default=15.0)
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--allowance", type=float, default=0.0)
    parser.add_argument("--table", default="/dev/null", help="per-endpoint differences")
    args = parser.parse_args()

    relation = read_relations(args.relations)
    for item in args.stage:
        name, path = item.split("=", 1)
        stage_table(name, path, relation, args.hold_margin)
    if args.compare:
        pairs = []
        for item in args.compare:
            label, rest = item.split("=", 1)
            flow_path, corner, signoff_path = rest.split(":")
            pairs.append((label, flow_path, corner, signoff_path))
        with open(args.table, "w", newline="") as out:
            compare(pairs, relation, args.limit, out)
    groups = {}
    for item in args.margin:
        title, rest = item.split("=", 1)
        flow_path, signoff_paths = rest.split(":", 1)
        groups.setdefault(title, []).append((flow_path, signoff_paths.split(",")))
    for title, pairs in groups.items():
        margin(title, pairs, relation, args.limit, args.near, args.allowance)
    return 0


if __name__ == "__main__":
    sys.exit(main())

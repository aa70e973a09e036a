#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_study_classes import CLASSES, endpoint_class, percentile, read_relations


# Worst slack of each endpoint over path groups, in ps, with the hold
# uncertainty brought to sign-off's 8 ps by the offset
def read_ends(path, side, offset=0.0):
    worst = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["side"] != side:
                continue
            key = (row["corner"], row["endpoint"].replace("\\", ""))
            slack = float(row["slack"]) + offset
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


def corner_view(ends, corner):
    return {pin: slack for (name, pin), slack in ends.items() if name.lower() == corner.lower()}


def worst_view(*views):
    worst = {}
    for view in views:
        for pin, slack in view.items():
            worst[pin] = min(slack, worst.get(pin, slack))
    return worst


def read_signoff_tsv(path, side):
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            slack = float(fields[4]) * 1000.0
            worst[fields[5]] = min(slack, worst.get(fields[5], slack))
    return worst


def differences(flow, signoff, limit, relation, flow_alternative=None):
    by_class = {}
    missing = 0
    for pin, signoff_slack in signoff.items():
        if signoff_slack >= limit:
            continue
        if pin not in flow:
            missing += 1
            continue
        difference = flow[pin] - signoff_slack
        if flow_alternative is not None and pin in flow_alternative:
            difference = min(difference, flow_alternative[pin] - signoff_slack)
        by_class.setdefault(endpoint_class(pin, relation), []).append((difference, pin, flow[pin], signoff_slack))
    return by_class, missing


def table(title, by_class, missing, out):
    out.write(f"\n{title}\n")
    out.write(f"{'class':26} {'ends':>6} {'worst':>7} {'1%':>7} {'median':>7} {'best':>7}  worst endpoint (flow / sign-off)\n")
    for kind in CLASSES:
        items = by_class.get(kind, [])
        if not items:
            continue
        values = [item[0] for item in items]
        top = max(items)
        out.write(f"{kind:26} {len(items):6d} {top[0]:7.1f} {percentile(values, 0.99):7.1f} "
                  f"{percentile(values, 0.5):7.1f} {min(values):7.1f}  {top[1]} ({top[2]:.1f} / {top[3]:.1f})\n")
    if missing:
        out.write(f"{'not in the flow list':26} {missing:6d}\n")


def margins(title, groups, allowance, out, near=30.0):
    out.write(f"\n{title} (allowance {allowance} ps; near: sign-off below {near:g} ps)\n")
    out.write(f"{'class':26} {'ends':>6} {'worst':>7} {'near':>6} {'worst near':>10} {'margin':>7}  set by\n")
    overall = (0.0, "")
    for kind in CLASSES:
        items = [item + (label,) for label, by_class in groups for item in by_class.get(kind, [])]
        if not items:
            continue
        top = max(items)
        needed = top[0] + allowance
        if needed > overall[0]:
            overall = (needed, kind)
        close = [item[0] for item in items if item[3] < near]
        top_close = f"{max(close):10.1f}" if close else f"{'none':>10}"
        out.write(f"{kind:26} {len(items):6d} {top[0]:7.1f} {len(close):6d} {top_close} {needed:7.1f}  {top[1]} in {top[4]} "
                  f"(flow {top[2]:.1f}, sign-off {top[3]:.1f})\n")
    out.write(f"{'all classes':26} {'':6} {'':7} {'':6} {'':10} {overall[0]:7.1f}  {overall[1]}\n")


def main():
    parser = argparse.ArgumentParser(description="Flow slack less sign-off slack by endpoint class")
    parser.add_argument("--runs", required=True, help="folder with the session results")
    parser.add_argument("--relations", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, for the agreement check")
    parser.add_argument("--hold-limit", type=float, default=100.0)
    parser.add_argument("--setup-limit", type=float, default=150.0)
    parser.add_argument("--hold-offset", type=float, default=9.0,
                        help="hold uncertainty of the flow constraints above sign-off's, ps")
    parser.add_argument("--setup-target", type=float, default=20.0)
    parser.add_argument("--built-flow", default="flow_trial1", help="session folder of the flow constraints as built")
    parser.add_argument("--new-flow", default="flow_new", help="session folder of the changed flow constraints")
    args = parser.parse_args()
    relation = read_relations(args.relations)
    out = sys.stdout
    runs = args.runs

    # SIGN-OFF VIEW
    signoff = {}
    out.write("AGREEMENT of the sign-off sessions with sign-off's own lists (ps)\n")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for side in ("min", "max"):
                view = corner_view(read_ends(f"{runs}/signoff_{mode}_{corner}/ends.tsv", side), corner)
                signoff[(mode, corner, side)] = view
                own = read_signoff_tsv(f"{args.signoff}/{mode}/{corner}/sta.tsv", side)
                common = [pin for pin in own if pin in view]
                gaps = [abs(view[pin] - own[pin]) for pin in common]
                out.write(f"{mode:6} {corner} {side}: {len(view)} here, {len(own)} in sign-off, {len(common)} common, "
                          f"largest gap {max(gaps):.2f}, worst here {min(view.values()):.1f}, "
                          f"in sign-off {min(own.values()):.1f}\n")

    # FLOW VIEWS
    offset = args.hold_offset
    flow_built = {side: read_ends(f"{runs}/{args.built_flow}/ends.tsv", side, offset if side == "min" else 0.0)
                  for side in ("min", "max")}
    flow_new = {side: read_ends(f"{runs}/{args.new_flow}/ends.tsv", side, offset if side == "min" else 0.0)
                for side in ("min", "max")}
    timer = {mode: {side: read_ends(f"{runs}/timer_{mode}/ends.tsv", side) for side in ("min", "max")}
             for mode in ("func", "shift")}

    # HOLD AT FF
    hold = args.hold_limit
    for mode in ("func", "shift"):
        signoff_ff = signoff[(mode, "FF", "min")]
        table(f"HOLD FF, {mode}: flow constraints as built (+{offset:g} ps) less sign-off, sign-off below {hold:g} ps",
              *differences(corner_view(flow_built["min"], "fast"), signoff_ff, hold, relation), out)
        table(f"HOLD FF, {mode}: flow constraints without the 15 ps (+{offset:g} ps) less sign-off",
              *differences(corner_view(flow_new["min"], "fast"), signoff_ff, hold, relation), out)
        table(f"HOLD FF, {mode}: timer alone ({mode} constraints on both sides)",
              *differences(corner_view(timer[mode]["min"], "fast"), signoff_ff, hold, relation), out)

    # SETUP AT SS
    setup = args.setup_limit
    for mode in ("func", "shift"):
        signoff_ss = signoff[(mode, "SS", "max")]
        table(f"SETUP SS, {mode}: flow constraints less sign-off, sign-off below {setup:g} ps",
              *differences(corner_view(flow_built["max"], "slow"), signoff_ss, setup, relation), out)
        table(f"SETUP SS, {mode}: timer alone",
              *differences(corner_view(timer[mode]["max"], "slow"), signoff_ss, setup, relation), out)

    # HOLD MARGIN
    # The repair brings each endpoint to the margin in every view it runs in,
    # so sign-off keeps at least the margin less the smallest difference over
    # those views. Each side takes the worst of its corners.
    def flow_worst(ends):
        return worst_view(corner_view(ends, "slow"), corner_view(ends, "fast"))

    signoff_hold = {mode: worst_view(signoff[(mode, "SS", "min")], signoff[(mode, "FF", "min")])
                    for mode in ("func", "shift")}
    shift_view = flow_worst(timer["shift"]["min"])
    for label, flow in (("as built", flow_built), ("without the 15 ps", flow_new)):
        groups = []
        for mode in ("func", "shift"):
            by_class, _ = differences(flow_worst(flow["min"]), signoff_hold[mode], hold, relation,
                                      shift_view if mode == "shift" else None)
            groups.append((mode, by_class))
        margins(f"HOLD MARGIN, flow constraints {label} and the shift-mode repair", groups, 1.0, out)
    groups = [(mode, differences(flow_worst(timer[mode]["min"]), signoff_hold[mode], hold, relation)[0])
              for mode in ("func", "shift")]
    margins("HOLD MARGIN, timer alone", groups, 1.0, out)
    groups = [("func", differences(flow_worst(flow_new["min"]), signoff_hold["func"], hold, relation)[0]),
              ("shift", differences(flow_worst(flow_new["min"]), signoff_hold["shift"], hold, relation)[0])]
    margins("HOLD MARGIN, flow constraints without the 15 ps, no shift-mode repair", groups, 1.0, out)

    # PORT INPUTS
    # Endpoints whose worst hold path in either sign-off mode starts at
    # scan_in or at an ingress port, the ones that the extra 15 ps covered
    groups_of_ports = (("scan_in", re.compile(r"^scan_in\[")),
                       ("ingress", re.compile(r"^(in_data|in_tag|in_valid|out_ready)")))
    starts = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            with open(f"{runs}/signoff_{mode}_{corner}/ends.tsv") as handle:
                handle.readline()
                for line in handle:
                    _, side, pin, slack, start, _ = line.rstrip("\n").split("\t")
                    if side == "min" and float(slack) < hold:
                        starts.setdefault(pin, set()).add(start)
    views = {"built": flow_worst(flow_built["min"]), "new": flow_worst(flow_new["min"]), "shift view": shift_view}
    out.write(f"\nPORT INPUTS, hold, worst of corners, sign-off below {hold:g} ps (ps)\n")
    out.write(f"{'ports':8} {'ends':>5} {'func':>6} {'shift':>6} | flow less sign-off: "
              f"{'built-func':>10} {'new-func':>8} {'built-shift':>11} {'new-shift':>9} {'shift view':>10} {'new+shift':>9}\n")
    for label, pattern in groups_of_ports:
        pins = sorted(pin for pin, names in starts.items() if any(pattern.match(name) for name in names))
        worst = {}
        for pin in pins:
            for mode in ("func", "shift"):
                if pin not in signoff_hold[mode]:
                    continue
                for name, view in views.items():
                    if pin in view:
                        key = (name, mode)
                        worst[key] = max(worst.get(key, -1e9), view[pin] - signoff_hold[mode][pin])
            if pin in views["new"] and pin in shift_view and pin in signoff_hold["shift"]:
                combined = min(views["new"][pin], shift_view[pin]) - signoff_hold["shift"][pin]
                worst[("combined", "shift")] = max(worst.get(("combined", "shift"), -1e9), combined)
        lowest = {mode: min((signoff_hold[mode][pin] for pin in pins if pin in signoff_hold[mode]), default=float("nan"))
                  for mode in ("func", "shift")}
        cells = [worst.get(key, float("nan")) for key in (("built", "func"), ("new", "func"), ("built", "shift"),
                                                          ("new", "shift"), ("shift view", "shift"), ("combined", "shift"))]
        out.write(f"{label:8} {len(pins):5d} {lowest['func']:6.1f} {lowest['shift']:6.1f} | {'':19} "
                  f"{cells[0]:10.1f} {cells[1]:8.1f} {cells[2]:11.1f} {cells[3]:9.1f} {cells[4]:10.1f} {cells[5]:9.1f}\n")

    # SETUP MARGIN
    groups = [("func", differences(corner_view(flow_new["max"], "slow"), signoff[("func", "SS", "max")],
                                   setup, relation)[0])]
    margins(f"SETUP MARGIN for sign-off at +{args.setup_target:g} ps, func SS", groups, args.setup_target, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

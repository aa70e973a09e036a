#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

ROW = re.compile(r"^\s*(?:[-\d.]+\s+)*?([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


# PATH REPORTS
# A full_clock_expanded report of one path: the launch clock and data rows,
# then the capture clock rows and the check.
def read_path(path):
    with open(path) as handle:
        text = handle.read()
    if "slack" not in text:
        return None
    sections = text.split("data arrival time", 1)
    launch_rows = [(match.group(3), float(match.group(1)), float(match.group(2)))
                   for match in map(ROW.match, sections[0].splitlines()) if match]
    capture_rows = [(match.group(3), float(match.group(1)), float(match.group(2)))
                    for match in map(ROW.match, sections[1].splitlines()) if match]
    result = {"launch": launch_rows, "capture": capture_rows, "file": path}
    for key, pattern in (("slack", r"([-\d.]+)\s+slack"), ("crpr", r"([-\d.]+)\s+[-\d.]+\s+clock reconvergence"),
                         ("uncertainty", r"([-\d.]+)\s+[-\d.]+\s+clock uncertainty"),
                         ("hold", r"([-\d.]+)\s+[-\d.]+\s+library hold"),
                         ("setup", r"([-\d.]+)\s+[-\d.]+\s+library setup"),
                         ("arrival", r"([-\d.]+)\s+data arrival time")):
        match = re.search(pattern, text)
        result[key] = float(match.group(1)) if match else 0.0
    result["endpoint"] = re.search(r"Endpoint: (\S+)", text).group(1)
    result["startpoint"] = re.search(r"Startpoint: (\S+)", text).group(1)
    return result


def clock_arrival(rows, suffix):
    for pin, delay, time in rows:
        if pin.endswith(suffix):
            return time
    return math.nan


# Delay of each tree level above the macro clock pin: the macro buffer, its
# parent (the driver of the leaf's input net) and the grandparent.
def levels(rows):
    buffers = [(pin, time) for pin, delay, time in rows if pin.endswith("/Y") or pin.endswith("/GCLK")]
    clock_pin = [time for pin, delay, time in rows if pin.endswith("u_macro/clk")][0]
    names = [pin for pin, time in buffers]
    times = [time for pin, time in buffers]
    found = [index for index, name in enumerate(names) if name.endswith("_clock_buffer/Y")]
    index = found[0]
    return {"clock pin": clock_pin, "parent": times[index - 1], "grandparent": times[index - 2],
            "great-grandparent": times[index - 3], "parent name": names[index - 1],
            "grandparent name": names[index - 2], "great-grandparent name": names[index - 3]}


# SIGN-OFF FACTS
def read_facts(path):
    sinks = {}
    ends = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks[fields[2]] = (fields[1], float(fields[3]) * 1000.0)
            elif fields[0] == "slack":
                ends.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]))
    return sinks, ends


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser(description="Clock advance of the fakeram macros")
    parser.add_argument("--bare", required=True, help="macro path reports before any hold buffer")
    parser.add_argument("--final", required=True, help="macro path reports of the final layout")
    parser.add_argument("--signoff-ss", required=True)
    parser.add_argument("--signoff-ff", required=True)
    parser.add_argument("--hold-margin", type=float, default=7.0)
    parser.add_argument("--setup-margin", type=float, default=10.0)
    parser.add_argument("--skew-limit", type=float, default=80.0)
    parser.add_argument("--insertion-limit", default="clk_dec=350,clk_in=420,clk_out=420")
    args = parser.parse_args()
    insertion = dict((key, float(value)) for key, value in
                     (item.split("=") for item in args.insertion_limit.split(",")))

    sinks_ss, ends_ss = read_facts(args.signoff_ss)
    sinks_ff, ends_ff = read_facts(args.signoff_ff)

    # The divider flops start the divided clocks and are no sinks of clk_dec,
    # as in the clock skew check.
    macros = sorted({cell_of(pin) for side, slack, pin, start in ends_ss if cell_of(pin).endswith("u_macro")})
    domain_arrivals = {}
    for pin, (clock, arrival) in sinks_ss.items():
        if "_divider" not in pin:
            domain_arrivals.setdefault(clock, []).append(arrival)

    # SPLIT OF THE HOLD NEED
    print("HOLD NEED at FF before any hold buffer (4_cts with hold* taken out, placement wires, flow timer)")
    print(f"{'macro':52} {'slack':>7} {'hold':>5} {'unc':>4} {'skew':>6} {'crpr':>6} {'data':>6} {'pin':>10}")
    rows = {}
    for macro in macros:
        stem = re.sub(r"[.\[\]]", "_", macro)
        bare = [read_path(path) for path in glob.glob(os.path.join(args.bare, "*"))
                if re.sub(r"\\", "", os.path.basename(path)) == stem + ".fast.min.rpt"]
        final = {}
        for kind in ("fast.min", "slow.max", "read.slow.max", "read.fast.min"):
            for path in glob.glob(os.path.join(args.final, "*")):
                if re.sub(r"\\", "", os.path.basename(path)) == f"{stem}.{kind}.rpt":
                    final[kind] = read_path(path)
        path = bare[0]
        launch_clock = [time for pin, delay, time in path["launch"] if pin.endswith("/CLK")][-1]
        capture_clock = clock_arrival(path["capture"], "u_macro/clk")
        skew = capture_clock - launch_clock
        data = path["arrival"] - launch_clock
        rows[macro] = {"bare": path, "final": final, "skew": skew, "data": data}
        print(f"{macro:52} {path['slack']:7.1f} {path['hold']:5.1f} {path['uncertainty']:4.1f} {skew:6.1f} "
              f"{path['crpr']:6.1f} {data:6.1f} {path['launch'][-1][0].rsplit('/', 1)[-1]:>10}")

    # ADVANCE
    print(f"\nADVANCE (hold margin {args.hold_margin} ps at FF, setup margin {args.setup_margin} ps at SS, "
          f"skew {args.skew_limit} ps; sign-off arrivals, signoff-6 func)")
    print(f"{'macro':52} {'clk ss':>7} {'flops ss':>15} {'in su':>6} {'rd su':>6} {'rd ho':>6} "
          f"{'need':>6} {'lvl ff':>6} {'lvl ss':>6} {'room':>6} {'levels':>6} {'in su':>6} {'rd ho':>6}")
    for macro in macros:
        # Sign-off lists no macro among its sinks, so the macro's own arrival
        # is the flow timer's on the final layout (late, SS).
        clock = re.search(r"clocked by (\S+)\)", open(rows[macro]["final"]["read.slow.max"]["file"]).read()).group(1)
        arrival = clock_arrival(rows[macro]["final"]["read.slow.max"]["launch"], "u_macro/clk")
        launches = {cell_of(start) for side, slack, pin, start in ends_ss
                    if side == "min" and cell_of(pin) == macro}
        launch_times = [sinks_ss[cell + "/CLK"][1] for cell in launches if cell + "/CLK" in sinks_ss]
        input_setup = min(slack for side, slack, pin, start in ends_ss if side == "max" and cell_of(pin) == macro)
        # A read flop's worst path often starts elsewhere (its own enable
        # loop), so sign-off's list of worst paths may hold no read path. The
        # flow timer's path from the macro clock stands in there.
        read_setup = min([slack for side, slack, pin, start in ends_ss if side == "max" and cell_of(start) == macro]
                         + [rows[macro]["final"]["read.slow.max"]["slack"]])
        read_hold = rows[macro]["final"]["read.fast.min"]["slack"]
        need = max(0.0, args.hold_margin - rows[macro]["bare"]["slack"])
        tree_ff = levels(rows[macro]["final"]["fast.min"]["capture"])
        tree_ss = levels(rows[macro]["final"]["read.slow.max"]["launch"])
        step_ff = tree_ff["parent"] - tree_ff["grandparent"]
        step_ss = tree_ss["parent"] - tree_ss["grandparent"]
        others = domain_arrivals[clock]
        room = arrival - (max(others) - args.skew_limit)
        # One level takes the macro buffer onto the grandparent net, two onto
        # the net above that. More than two is left unanswered.
        count = 0
        gain = 0.0
        loss = 0.0
        for count, upper in ((1, "grandparent"), (2, "great-grandparent")):
            gain = tree_ff["parent"] - tree_ff[upper]
            loss = tree_ss["parent"] - tree_ss[upper]
            if gain >= need:
                break
        else:
            count = 3
        rows[macro].update(count=count, gain=gain, loss=loss)
        flops = f"{min(launch_times):.0f}-{max(launch_times):.0f}" if launch_times else "-"
        print(f"{macro:52} {arrival:7.1f} {flops:>15} {input_setup:6.1f} {read_setup:6.1f} {read_hold:6.1f} "
              f"{need:6.1f} {step_ff:6.1f} {step_ss:6.1f} {room:6.1f} {count:6d} {input_setup - loss:6.1f} "
              f"{read_hold - gain:6.1f}  {gain:.1f} ff, {loss:.1f} ss, onto {tree_ff[{1: 'grandparent', 2: 'great-grandparent', 3: 'great-grandparent'}[count]]:.0f}"
              f" ({tree_ff[{1: 'grandparent name', 2: 'great-grandparent name', 3: 'great-grandparent name'}[count]]})")
        if arrival > insertion[clock]:
            print(f"  insertion {arrival:.1f} ps over the {insertion[clock]:.0f} ps limit of {clock}")
    for clock, values in sorted(domain_arrivals.items()):
        print(f"DOMAIN {clock}: {len(values)} register sinks at SS from {min(values):.1f} to {max(values):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

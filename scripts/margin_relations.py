#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import (LATCH, SCAN_FLOP, Layout, clock_branch, latch_launch, read_def_components,
                         read_def_nets, read_lefs)


def launch_of(layout, inst, pin):
    net = layout.net_of.get((inst, pin))
    while net is not None:
        source = layout.driver.get(net)
        if source is None:
            return "undriven"
        if source[0] == "PIN":
            return "PIN"
        if not layout.is_repeater(source[0]):
            return source[0]
        net = layout.input_net(source[0])
    return "undriven"


def main():
    parser = argparse.ArgumentParser(description="Clock branch relation of every SI pin, from the DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    cells = read_def_components(args.layout)
    ports, nets = read_def_nets(args.layout)
    layout = Layout(cells, masters, ports, nets)

    counts = {}
    with open(args.out, "w") as out:
        out.write("capture\tlaunch\trelation\tfrom\tto\n")
        for inst, master in sorted(cells.items()):
            if not SCAN_FLOP.match(master) or (inst, "SI") not in layout.net_of:
                continue
            launch = launch_of(layout, inst, "SI")
            if launch not in ("PIN", "undriven") and LATCH.match(layout.master(launch)):
                launch = latch_launch(layout, launch)
            gate_to, root_to = clock_branch(layout, inst)
            if launch == "PIN":
                relation, gate_from, root_from = "from scan_in", None, "port"
            else:
                gate_from, root_from = clock_branch(layout, launch)
                if root_from != root_to:
                    relation = f"domains {root_from} to {root_to}"
                elif gate_from != gate_to:
                    relation = "other gate"
                else:
                    relation = "same branch"
            counts[relation] = counts.get(relation, 0) + 1
            out.write(f"{inst}\t{launch}\t{relation}\t{root_from}/{gate_from or '-'}\t{root_to}/{gate_to or '-'}\n")
    for relation, count in sorted(counts.items()):
        print(f"{relation:40s} {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""List the nets whose wiring or connections differ between two DEF files of one block."""
import argparse
import re


def read_nets(path):
    nets = {}
    with open(path) as stream:
        inside = False
        name = None
        text = []
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                nets[name] = " ".join(text)
    return nets


def split(entry):
    wiring_at = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry)
    if not wiring_at:
        return entry, ""
    return entry[:wiring_at.start()], entry[wiring_at.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = []
    rerouted = []
    for name in sorted(set(start) & set(final)):
        start_pins, start_wires = split(start[name])
        final_pins, final_wires = split(final[name])
        if start_pins != final_pins:
            rewired.append(name)
        elif start_wires != final_wires:
            rerouted.append(name)
    for label, names in (("new", added), ("removed", removed),
                         ("connections changed", rewired), ("wires changed only", rerouted)):
        print(f"{label}: {len(names)}")
        for name in names:
            print(f"  {name}")


if __name__ == "__main__":
    main()

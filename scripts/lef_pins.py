#!/usr/bin/env python3
"""Pin table of a LEF abstract: name, layer, edge and centre of each pin."""
import argparse
import re


def read_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body).group(1)
        x1, y1, x2, y2 = map(float, re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body).groups())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edge = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
        pins.append((name, layer, edge, x, y))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    options = parser.parse_args()
    print("pin\tlayer\tedge\tx_um\ty_um")
    for name, layer, edge, x, y in read_pins(options.lef):
        print("%s\t%s\t%s\t%.3f\t%.3f" % (name, layer, edge, x, y))


if __name__ == "__main__":
    main()

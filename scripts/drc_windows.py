#!/usr/bin/env python3
"""Map the windows that sign-off's DRC drew onto the floorplan.

usage: drc_windows.py DEF OUT_PREFIX RUN_FOLDER [RUN_FOLDER ...]

Each run folder is a sign-off output folder whose drc/ holds windowN.gds.
Writes OUT_PREFIX.tsv (one row per window of the die) and OUT_PREFIX.svg,
and prints the coverage of each region class. Exits 1 when a run folder has
no window, a window cannot be placed on the grid, or a class is not covered.
"""

import collections
import glob
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
# The die is cut into as many windows as 10 um go into each side, each side
# shared evenly, so a window is a little under 10 um. Set from the DEF.
PITCH = [WINDOW_UM, WINDOW_UM]
PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP|PHY_|TAPCELL|fill)", re.IGNORECASE)
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.IGNORECASE)
CHANNEL_MAX_UM = 30.0
DENSE_SHARE = 0.05


# DEF
def read_def(path):
    units = 1000.0
    die = None
    macros = []
    cells = []
    pins = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                die = [n / units for n in numbers[:4]]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif section:
                pending += " " + text
                if not text.endswith(";"):
                    continue
                statement = pending.strip()
                pending = ""
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                if not place:
                    continue
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                if section == "components":
                    fields = statement.split()
                    name, master = fields[1], fields[2]
                    if master.startswith("fakeram"):
                        macros.append((name, x, y))
                    elif not PHYSICAL_MASTER.match(master) and not PHYSICAL.match(name):
                        cells.append((x, y))
                else:
                    pins.append((x, y))
    return die, macros, cells, pins


def macro_size():
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/lef/fakeram_256x64.lef")
    with open(lef) as handle:
        for line in handle:
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    sys.exit("no SIZE in " + lef)


# WINDOWS OF A RUN
def window_position(path):
    # A window keeps whole cells and wires that cross its edges, so its own
    # box is not in the file. The M5 straps are cut to its columns and the
    # M6 straps to its rows, a little wider than the window on each side.
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    centre = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (50, 60) or info.datatype != 0:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if info.layer == 50 and box.width() < 2 * WINDOW_UM and box.height() > 2 * WINDOW_UM:
            centre["x"] = (box.left + box.right) / 2
        if info.layer == 60 and box.height() < 2 * WINDOW_UM and box.width() > 2 * WINDOW_UM:
            centre["y"] = (box.bottom + box.top) / 2
    if len(centre) != 2:
        return None
    return int(centre["x"] // PITCH[0]), int(centre["y"] // PITCH[1])


def run_windows(folder):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        sys.exit(f"FAIL: no window in {folder}/drc")
    placed = set()
    for path in paths:
        position = window_position(path)
        if position is None:
            sys.exit(f"FAIL: {path} has no M5 or M6 strap to place it by")
        placed.add(position)
    if len(placed) != len(paths):
        sys.exit(f"FAIL: {folder}: {len(paths)} windows fall on {len(placed)} grid places")
    return placed


# REGION CLASSES
def classify(die, macros, cells, pins):
    width, height = macro_size()
    columns, rows = grid(die)
    boxes = [(x, y, x + width, y + height) for _, x, y in macros]

    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def inside(a, b):
        return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]

    channels = []
    mouths = []
    for left in boxes:
        right = min((b for b in boxes if b[0] >= left[2] and b[1] == left[1]),
                    key=lambda b: b[0], default=None)
        if right is None or right[0] - left[2] > CHANNEL_MAX_UM or right[0] - left[2] < 1.0:
            continue
        channel = (left[2], left[1], right[0], left[3])
        channels.append(channel)
        if channel[1] <= die[1] + 5.0:
            mouths.append((channel[0], channel[3], channel[2], channel[3] + PITCH[1]))
        else:
            mouths.append((channel[0], channel[1] - PITCH[1], channel[2], channel[1]))

    counts = collections.Counter((int(x // PITCH[0]), int(y // PITCH[1])) for x, y in cells)
    pin_windows = {(min(int(x // PITCH[0]), columns - 1), min(int(y // PITCH[1]), rows - 1))
                   for x, y in pins}
    free = [place for place in counts
            if not any(overlap(window_box(place), b) for b in boxes)]
    free.sort(key=lambda place: -counts[place])
    dense = set(free[:max(1, int(DENSE_SHARE * len(free)))])

    classes = {}
    for column in range(columns):
        for row in range(rows):
            place = (column, row)
            box = window_box(place)
            names = []
            if any(overlap(box, c) for c in channels):
                names.append("channel")
            if any(overlap(box, m) for m in mouths):
                names.append("mouth")
            if any(overlap(box, b) and not inside(box, b) for b in boxes):
                names.append("macro edge")
            if place in pin_windows:
                names.append("pin edge")
            if place in dense:
                names.append("dense logic")
            classes[place] = names
    return columns, rows, classes, counts, boxes


def grid(die):
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    PITCH[0] = (die[2] - die[0]) / columns
    PITCH[1] = (die[3] - die[1]) / rows
    return columns, rows


def window_box(place):
    return (place[0] * PITCH[0], place[1] * PITCH[1],
            (place[0] + 1) * PITCH[0], (place[1] + 1) * PITCH[1])


# PICTURE
def draw(path, die, boxes, drawn, classes):
    scale = 4.0
    height = die[3] - die[1]

    def rect(box, fill, stroke, width, opacity=1.0):
        x = (box[0] - die[0]) * scale
        y = (height - (box[3] - die[1])) * scale
        return (f'<rect x="{x:.1f}" y="{y:.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                f'height="{(box[3] - box[1]) * scale:.1f}" fill="{fill}" fill-opacity="{opacity}" '
                f'stroke="{stroke}" stroke-width="{width}"/>')

    parts = []
    for place, names in sorted(classes.items()):
        box = window_box(place)
        parts.append(rect(box, "#4c9f50" if place in drawn else "#ffffff", "#bbbbbb", 0.5, 0.6))
        if names:
            x = (box[0] - die[0]) * scale + 2
            y = (height - (box[1] - die[1])) * scale - 3
            label = "".join(n[0] for n in names)
            parts.append(f'<text x="{x:.1f}" y="{y:.1f}" font-size="9" fill="#333">{label}</text>')
    for box in boxes:
        parts.append(rect(box, "none", "#1f4e9c", 2))
    parts.append(rect(die, "none", "black", 1.5))
    width_px = (die[2] - die[0]) * scale
    height_px = height * scale
    caption = ("DRC windows drawn (green) over the die; macros in blue. "
               "c channel, m mouth or macro edge, p pin edge, d dense logic")
    with open(path, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px:.0f}" '
                  f'height="{height_px + 24:.0f}">\n')
        svg.write("<!-- written by scripts/drc_windows.py (make drc-coverage) -->\n")
        svg.write("\n".join(parts))
        svg.write(f'\n<text x="4" y="{height_px + 16:.0f}" font-size="12">{caption}</text>\n</svg>\n')


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    die, macros, cells, pins = read_def(sys.argv[1])
    if die is None or not macros:
        sys.exit("FAIL: no die area or no macro in the DEF")
    prefix = sys.argv[2]
    columns, rows, classes, counts, boxes = classify(die, macros, cells, pins)

    drawn = collections.defaultdict(list)
    for folder in sys.argv[3:]:
        name = os.path.basename(os.path.normpath(folder))
        places = run_windows(folder)
        print(f"{name}: {len(places)} windows")
        for place in places:
            drawn[place].append(name)

    with open(prefix + ".tsv", "w") as table:
        table.write("# written by scripts/drc_windows.py (make drc-coverage)\n")
        table.write("column\trow\tx_um\ty_um\tcells\tclasses\truns\n")
        for place in sorted(classes):
            table.write(f"{place[0]}\t{place[1]}\t{place[0] * PITCH[0]:.2f}\t"
                        f"{place[1] * PITCH[1]:.2f}\t{counts.get(place, 0)}\t"
                        f"{','.join(classes[place]) or '-'}\t"
                        f"{','.join(drawn.get(place, [])) or '-'}\n")
    draw(prefix + ".svg", die, boxes, drawn, classes)

    status = 0
    total = columns * rows
    print(f"die: {columns} x {rows} = {total} windows, {len(drawn)} drawn "
          f"({100.0 * len(drawn) / total:.0f}%)")
    for name in ("channel", "mouth", "macro edge", "pin edge", "dense logic"):
        members = [p for p, names in classes.items() if name in names]
        hit = [p for p in members if p in drawn]
        verdict = "covered" if hit else "NOT COVERED"
        if not hit:
            status = 1
        print(f"{name:12s} {len(hit):3d} of {len(members):3d} drawn  {verdict}")
    sys.exit(status)


if __name__ == "__main__":
    main()

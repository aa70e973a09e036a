#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 54.0          # percent, at the floorplan
UTILIZATION_TOLERANCE = 1.0  # points
ASPECT = 1.6                 # width over height
ASPECT_TOLERANCE = 0.05      # relative
CHAINS = 16
TOP_SIGNAL_LAYER = 7         # M7
PIN_LAYERS = {"M4", "M5"}
CLOCK_PIN_WINDOW = 0.10      # of the die width, around the middle of the south edge

SIDES = {
    "west": ["in_*", "clk_in_phase"],
    "east": ["out_*", "clk_out_phase"],
    "south": ["rst", "clk_dec", "clk_scan", "scan_*"],
}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, figure):
        print(f"      {name:<28} {figure}")


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        table, name = None, None
        for line in open(path, errors="replace"):
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                table = sizes if fields[0] == "MACRO" else sites
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY" and name:
                table[name] = (float(fields[1]), float(fields[3]))
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == name:
                table, name = None, None
    return sizes, sites


# DEF
class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) for v in die.groups())
        self.rows = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)), int(m.group(5)),
                      int(m.group(6)))
                     for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)",
                                          text, re.M)]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            self.components[plain(match.group(1))] = {
                "master": match.group(2),
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                "halo": tuple(int(v) for v in halo.groups()) if halo else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            special = "+ SPECIAL" in statement
            if match and layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(v) for v in layer.groups()[1:]]
                self.pins[plain(match.group(1))] = {
                    "layer": layer.group(1), "special": special,
                    "box": (x + box[0], y + box[1], x + box[2], y + box[3]),
                }
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement:
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if rect:
                    self.blockages.append((tuple(int(v) for v in rect.groups()), "SOFT" in statement))
        self.nets = {}
        self.net_of = {}
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            name = plain(match.group(1))
            connections = []
            head = statement.split("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                inst, pin = plain(inst), plain(pin)
                connections.append((inst, pin))
                self.net_of[(inst, pin)] = name
            self.nets[name] = connections
        self.special_wires = defaultdict(list)
        self.special_vias = defaultdict(list)
        for statement in self.section(text, "SPECIALNETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            net = match.group(1)
            for segment in re.split(r"\s(?:\+\s*ROUTED|NEW)\s+", statement)[1:]:
                fields = re.match(r"(M\d+)\s+(\d+)(.*)$", segment.strip(), re.S)
                if not fields:
                    continue
                layer, rest = fields.group(1), fields.group(3)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                via = re.search(r"\)\s*([A-Za-z]\S*)\s*$", rest.strip())
                if len(points) == 1 and via:
                    self.special_vias[net].append((via.group(1), int(points[0][0]), int(points[0][1])))
                elif len(points) >= 2:
                    self.special_wires[net].append((layer, int(fields.group(2)), points))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


# NETLIST
def netlist_area(path, sizes):
    cells, macros = 0.0, 0.0
    count = 0
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = instance.match(line)
        if not match or match.group(1) not in sizes:
            continue
        width, height = sizes[match.group(1)]
        if match.group(1).startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
            count += 1
    return cells, macros, count


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# MACRO GROUPS
# Interleaver direction 0 runs inner to outer (io), direction 1 outer to inner (oi).
def macro_group(name):
    match = re.search(r"u_channel_memory\.g_buffer\[(\d)\]\.g_macro\[(\d)\]", name)
    if match:
        return f"buffer{match.group(1)}", int(match.group(2))
    match = re.search(r"u_interleaver\.g_direction\[(\d)\]\.g_bank\[(\d)\]", name)
    if match:
        return ["io", "oi"][int(match.group(1))], int(match.group(2))
    return None, None


# SCAN CHAINS
def master_kind(master):
    if re.match(r"SDF[HL]x", master):
        return "flop"
    if re.match(r"D[HL]Lx", master):
        return "latch"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(CK)?INV", master):
        return "inverter"
    if re.match(r"(DFF|DHL|DLL)", master):
        return "register"
    return "other"


def trace_chain(layout, index):
    """Follow scan_in[index] to scan_out[index]: flops, latches and inversions."""
    start = layout.net_of.get(("PIN", f"scan_in[{index}]"))
    if start is None:
        return None, f"scan_in[{index}] drives no net"
    elements, inversions, net = [], 0, start
    seen_cells = set()
    while True:
        targets, stack, visited = [], [(net, 0)], set()
        while stack:
            current, parity = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        targets.append(("port", pin, parity))
                    continue
                kind = master_kind(layout.components.get(inst, {}).get("master", ""))
                if kind == "flop" and pin == "SI":
                    targets.append(("flop", inst, parity))
                elif kind == "latch" and pin == "D":
                    targets.append(("latch", inst, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    out = layout.net_of.get((inst, "Y"))
                    if out:
                        stack.append((out, parity ^ (kind == "inverter")))
        if len(targets) != 1:
            found = ", ".join(t[1] for t in targets) or "nothing"
            return None, f"chain {index} forks or stops after {len(elements)} cells: {found}"
        kind, name, parity = targets[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{index}]":
                return None, f"chain {index} ends on {name}"
            return {"elements": elements, "inversions": inversions}, None
        if name in seen_cells:
            return None, f"chain {index} loops at {name}"
        seen_cells.add(name)
        elements.append((kind, name))
        if kind == "flop":
            inversions += 1
            net = layout.net_of.get((name, "QN"))
        else:
            net = layout.net_of.get((name, "Q"))
        if net is None:
            return None, f"chain {index}: {name} drives nothing"


def read_chain_list(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4:
            kind = "latch" if fields[2] == "lockup" else fields[2]
            chains[int(fields[0])].append((kind, plain(fields[3])))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--chains", help="chain list written by the stitching step")
    args = parser.parse_args()

    report = Report()
    for path in [args.def_path, args.netlist, args.config]:
        if not os.path.isfile(path):
            report.check("input", False, f"{path} is missing")
            print(f"{report.passed} passed, {report.failed} failed")
            return 1

    sizes, sites = read_lef_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    layout = Def(args.def_path)
    settings = read_config(args.config)
    dbu = layout.dbu

    # OUTLINE
    if not layout.rows:
        report.check("core rows", False, "no ROW in the DEF")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    row_height = round(sites[layout.rows[0][0]][1] * dbu)
    core = (min(r[1] for r in layout.rows), min(r[2] for r in layout.rows),
            max(r[1] + r[3] * r[5] for r in layout.rows), max(r[2] + row_height for r in layout.rows))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    cell_area, macro_area, cell_count = netlist_area(args.netlist, sizes)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    report.info("synthesized cells", f"{cell_count} cells, {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    report.info("core", f"{core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.1f} um2")
    report.check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f} % (target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    placed_area = 0.0
    for component in layout.components.values():
        if component["master"] in sizes and not component["master"].startswith("fakeram"):
            width, height = sizes[component["master"]]
            placed_area += width * height
    report.info("placed utilization",
                f"{100.0 * (placed_area + macro_area) / (core_width * core_height):.2f} % with taps, scan and repair")
    aspect = core_width / core_height
    report.check("aspect ratio", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                 f"{aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE * 100:.0f} %)")
    report.check("long edge east-west", core_width > core_height,
                 f"width {core_width:.3f} um, height {core_height:.3f} um")
    die = layout.die
    report.info("die", f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, "
                f"margin {(core[0] - die[0]) / dbu:.3f} um")

    # MACROS
    macros = {name: c for name, c in layout.components.items() if c["master"].startswith("fakeram")}
    report.check("macro count", len(macros) == 12, f"{len(macros)} fakeram_256x64")
    site_width = round(sites[layout.rows[0][0]][0] * dbu)
    bad_orient, not_flush, off_grid, no_halo, rows_of = [], [], [], [], {}
    for name, macro in sorted(macros.items()):
        if macro["place"] is None:
            not_flush.append(name)
            continue
        x, y, orient = macro["place"]
        width, height = (round(v * dbu) for v in sizes[macro["master"]])
        if orient not in ("N", "FN"):
            bad_orient.append(f"{name} {orient}")
        if y == core[1]:
            rows_of[name] = "south"
        elif y + height == core[3]:
            rows_of[name] = "north"
        else:
            not_flush.append(name)
        if (x - core[0]) % site_width:
            off_grid.append(name)
        if not macro["halo"] or min(macro["halo"]) <= 0:
            no_halo.append(name)
    report.check("macros R0 or MY", not bad_orient, ", ".join(bad_orient) or "all N (R0) or FN (MY)")
    report.check("macros flush with core", not not_flush,
                 ", ".join(not_flush) or f"{sum(v == 'north' for v in rows_of.values())} north, "
                 f"{sum(v == 'south' for v in rows_of.values())} south")
    report.check("macros on site grid", not off_grid, ", ".join(off_grid) or f"x on {site_width / dbu} um sites")
    report.check("macro halos", not no_halo, ", ".join(no_halo) or "every macro has a halo")

    groups = defaultdict(list)
    for name in macros:
        group, _ = macro_group(name)
        groups[group].append(name)
    arrangement = []
    for group, row in [("buffer0", "north"), ("io", "north"), ("buffer1", "south"), ("oi", "south")]:
        if len(groups[group]) != (4 if group.startswith("buffer") else 2):
            arrangement.append(f"{group}: {len(groups[group])} macros")
        arrangement += [f"{group} {n} not {row}" for n in groups[group] if rows_of.get(n) != row]
    for west, east in [("buffer0", "io"), ("buffer1", "oi")]:
        if groups[west] and groups[east]:
            west_x = max(macros[n]["place"][0] for n in groups[west])
            east_x = min(macros[n]["place"][0] for n in groups[east])
            if west_x >= east_x:
                arrangement.append(f"{west} is not west of {east}")
    report.check("macro groups", not arrangement, "; ".join(arrangement) or
                 "buffer 0 and inner-to-outer north, buffer 1 and outer-to-inner south, buffers west")

    mouths_missing = []
    for row in ("north", "south"):
        members = [n for n, r in rows_of.items() if r == row]
        if not members:
            continue
        height = round(sizes["fakeram_256x64"][1] * dbu)
        inner = core[3] - height if row == "north" else core[1] + height
        edges = sorted([core[0], core[2]] + [v for n in members for v in
                       (macros[n]["place"][0], macros[n]["place"][0] + round(sizes["fakeram_256x64"][0] * dbu))])
        for x0, x1 in zip(edges[0::2], edges[1::2]):
            if x1 - x0 < dbu:
                continue
            covered = any(soft and box[0] <= x0 and box[2] >= x1 and (box[3] == inner or box[1] == inner)
                          for box, soft in layout.blockages)
            if not covered:
                mouths_missing.append(f"{row} {x0 / dbu:.1f}-{x1 / dbu:.1f}")
    report.check("channel mouth blockages", not mouths_missing,
                 ", ".join(mouths_missing) or f"{sum(s for _, s in layout.blockages)} soft blockages")

    reached = []
    for name, macro in macros.items():
        if macro["place"] is None:
            continue
        x, y, _ = macro["place"]
        width, height = (round(v * dbu) for v in sizes[macro["master"]])
        for net in ("VDD", "VSS"):
            if not any(x <= vx <= x + width and y <= vy <= y + height and "45" in via
                       for via, vx, vy in layout.special_vias.get(net, [])):
                reached.append(f"{name} {net}")
    report.check("macro supply pins reached", not reached, ", ".join(reached) or "M4-M5 vias on VDD and VSS")

    # PINS
    def side_of(box):
        if box[0] <= die[0]:
            return "west"
        if box[2] >= die[2]:
            return "east"
        if box[1] <= die[1]:
            return "south"
        if box[3] >= die[3]:
            return "north"
        return "inside"

    wrong_side, wrong_layer, counts = [], [], defaultdict(int)
    signal_pins = {n: p for n, p in layout.pins.items() if not p["special"]}
    for name, pin in sorted(signal_pins.items()):
        expected = next((side for side, patterns in SIDES.items()
                         if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)), None)
        actual = side_of(pin["box"])
        counts[actual] += 1
        if expected != actual:
            wrong_side.append(f"{name} {actual} (wants {expected})")
        if pin["layer"] not in PIN_LAYERS:
            wrong_layer.append(f"{name} {pin['layer']}")
    report.check("pins on their sides", bool(signal_pins) and not wrong_side,
                 ", ".join(wrong_side[:8]) or ", ".join(f"{counts[s]} {s}" for s in ("west", "east", "south")))
    report.check("pin layers M4/M5", not wrong_layer, ", ".join(wrong_layer[:8]) or "all on M4 or M5")
    clock = signal_pins.get("clk_dec")
    if clock:
        middle = (die[0] + die[2]) / 2
        offset = ((clock["box"][0] + clock["box"][2]) / 2 - middle) / dbu
        report.check("clk_dec near the middle", abs(offset) <= CLOCK_PIN_WINDOW * (die[2] - die[0]) / dbu,
                     f"{offset:+.1f} um from the middle of the south edge")
    else:
        report.check("clk_dec near the middle", False, "no clk_dec pin")

    # LAYERS
    lowest = layer_number(settings.get("MIN_ROUTING_LAYER"))
    highest = layer_number(settings.get("MAX_ROUTING_LAYER"))
    report.check("routing layers", lowest is not None and highest == TOP_SIGNAL_LAYER and lowest >= 1,
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} "
                 f"(signals on M1 to M{TOP_SIGNAL_LAYER})")
    high_supply = sorted({layer for wires in layout.special_wires.values() for layer, _, _ in wires
                          if layer_number(layer) and layer_number(layer) > TOP_SIGNAL_LAYER})
    report.check("grid below M8", not high_supply, ", ".join(high_supply) or "no supply wire on M8 or M9")
    m7 = sorted({int(p[0][0]) for layer, _, p in layout.special_wires.get("VDD", [])
                 if layer == "M7" and p[0][0] != "*"})
    pitch = [b - a for a, b in zip(m7, m7[1:])]
    report.check("M7 straps", bool(m7),
                 f"VDD every {min(pitch) / dbu:.2f} um, {len(m7)} straps" if pitch else f"{len(m7)} VDD straps")

    # SCAN
    flops = {n for n, c in layout.components.items() if master_kind(c["master"]) == "flop"}
    plain_registers = sorted(n for n, c in layout.components.items() if master_kind(c["master"]) == "register")
    report.check("every flop on a scan master", bool(flops) and not plain_registers,
                 f"{len(flops)} scan flops, {len(plain_registers)} others"
                 + (f": {', '.join(plain_registers[:4])}" if plain_registers else ""))
    lengths, errors, chained = [], [], set()
    traced = {}
    for index in range(CHAINS):
        chain, error = trace_chain(layout, index)
        if error:
            errors.append(error)
            continue
        traced[index] = chain
        chain_flops = [n for k, n in chain["elements"] if k == "flop"]
        chained.update(chain_flops)
        lengths.append(len(chain_flops))
        latches = sum(k == "latch" for k, _ in chain["elements"])
        report.info(f"chain {index}", f"{len(chain_flops)} flops, {latches} lock-up latches, "
                    f"{chain['inversions']} inversions, scan_out {'inverted' if chain['inversions'] % 2 else 'true'}")
    report.check("16 scan chains", not errors, "; ".join(errors[:4]) or f"{len(lengths)} traced from scan_in to scan_out")
    report.check("equal chain lengths", len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    # Spare flops belong to no chain until a metal-only fix splices one in, so
    # the unused ones are left out by name.
    spares = {n for n in flops if plain(n).startswith("spare_")}
    required = flops - spares
    report.check("every scan flop chained", bool(required) and required <= chained <= flops,
                 f"{len(chained & required)} of {len(required)} scan flops; {len(spares - chained)} unused "
                 f"spare flops left out, {len(spares & chained)} spliced")
    if args.chains:
        if not os.path.isfile(args.chains):
            report.check("chain list", False, f"{args.chains} is missing")
        else:
            listed = read_chain_list(args.chains)
            mismatch = [i for i, chain in traced.items() if listed.get(i) != chain["elements"]]
            report.check("chain list matches layout", not mismatch and len(listed) == CHAINS,
                         f"chains {mismatch} differ" if mismatch else f"{len(listed)} chains as listed")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

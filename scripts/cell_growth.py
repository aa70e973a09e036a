#!/usr/bin/env python3
import argparse
import collections
import heapq
import json
import re
import sys

# CELL KINDS
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
DOMAIN_OF_ROOT = {
    "u_clock_reset.u_dec_mux.u_mux": "clk_dec",
    "u_clock_reset.u_in_mux.u_mux": "clk_in",
    "u_clock_reset.u_out_mux.u_mux": "clk_out",
}


def clean(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "pins": {}, "area": 0.0}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    return masters


# NETLIST AND DEF
def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                cells[clean(match.group(2))] = match.group(1)
    return cells


def read_def_components(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                cells[clean(words[1])] = words[2]
    raise SystemExit(f"cell_growth: no COMPONENTS section in {path}")


def read_def_nets(path):
    ports = {}
    nets = {}
    section = None
    current = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END PINS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET (\S+).*\+ DIRECTION (\w+)", line)
                if match:
                    ports[clean(match.group(1))] = (clean(match.group(2)), match.group(3))
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    current = []
                    nets[clean(words[1])] = current
                    rest = words[2] if len(words) > 2 else ""
                elif current is not None:
                    rest = stripped
                else:
                    continue
                cut = len(rest)
                for mark in (" + ", "+ ", ";"):
                    index = rest.find(mark)
                    if index >= 0 and (mark != "+ " or index == 0):
                        cut = min(cut, index)
                for inst, pin in connection.findall(rest[:cut]):
                    current.append((clean(inst), clean(pin)))
                if cut < len(rest):
                    current = None
    if not nets:
        raise SystemExit(f"cell_growth: no NETS section in {path}")
    return ports, nets


# CONNECTIVITY
class Layout:
    def __init__(self, cells, masters, ports, nets):
        self.cells = cells
        self.masters = masters
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    direction = ports.get(pin, (None, "INPUT"))[1]
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.cells.get(inst, "")

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        if master is None:
            raise SystemExit(f"cell_growth: no LEF view of {self.master(inst)} ({inst})")
        return master["pins"].get(pin, "INPUT")

    def pins(self, inst, direction):
        master = self.masters[self.master(inst)]
        return [pin for pin, kind in master["pins"].items()
                if kind == direction and (inst, pin) in self.net_of]

    def input_net(self, inst):
        inputs = self.pins(inst, "INPUT")
        return self.net_of[(inst, inputs[0])] if len(inputs) == 1 else None

    def output_nets(self, inst):
        return [self.net_of[(inst, pin)] for pin in self.pins(inst, "OUTPUT")]

    def is_repeater(self, inst):
        return inst != "PIN" and bool(BUFFER.match(self.master(inst)) or INVERTER.match(self.master(inst)))


# STAGES
def first_stage(name, presence, labels):
    """The stage from which a cell stands in every later one."""
    index = len(labels) - 1
    while index > 0 and name in presence[index - 1]:
        index -= 1
    return labels[index]


# CLOCK BRANCHES
def clock_branch(layout, inst):
    net = layout.net_of.get((inst, "CLK"))
    gate = None
    for _ in range(64):
        if net is None:
            return gate, "unclocked"
        source = layout.driver.get(net)
        if source is None:
            return gate, "undriven"
        cell, _pin = source
        if cell == "PIN":
            return gate, _pin
        master = layout.master(cell)
        if cell in DOMAIN_OF_ROOT:
            return gate, DOMAIN_OF_ROOT[cell]
        if CLOCK_GATE.match(master):
            if gate is None:
                gate = cell
            net = layout.net_of.get((cell, "CLK"))
        elif BUFFER.match(master) or INVERTER.match(master):
            net = layout.input_net(cell)
        else:
            return gate, cell
    return gate, "loop"


def tree_domain(layout, inst):
    net = layout.input_net(inst)
    for _ in range(64):
        source = layout.driver.get(net)
        if source is None or source[0] == "PIN":
            return "unknown"
        cell = source[0]
        if cell in DOMAIN_OF_ROOT:
            return DOMAIN_OF_ROOT[cell]
        if CLOCK_GATE.match(layout.master(cell)):
            net = layout.net_of.get((cell, "CLK"))
        else:
            net = layout.input_net(cell)
        if net is None:
            return "unknown"
    return "unknown"


# HOLD ENDPOINTS
def endpoint_kind(layout, inst, pin):
    if inst == "PIN":
        return "output"
    master = layout.master(inst)
    if layout.masters[master]["class"].startswith("BLOCK"):
        return "macro"
    if SCAN_FLOP.match(master):
        return {"SI": "shift", "D": "functional", "SE": "scan_enable"}.get(pin, "other")
    if LATCH.match(master):
        return "shift"
    if CLOCK_GATE.match(master):
        return "functional"
    return None


def served_endpoints(layout, inst):
    """Endpoint kinds nearest past a hold buffer, counting logic levels.

    Buffers and inverters are free, so that a buffer ahead of the inverter
    that turns a flop's QN into Q is read at the pins behind that inverter.
    """
    best = None
    kinds = set()
    seen = {}
    pending = [(0, net) for net in layout.output_nets(inst)]
    while pending:
        level, net = heapq.heappop(pending)
        if best is not None and level > best:
            break
        if seen.get(net, level + 1) <= level:
            continue
        seen[net] = level
        for cell, pin in layout.loads[net]:
            kind = endpoint_kind(layout, cell, pin)
            if kind is not None:
                if best is None or level < best:
                    best = level
                    kinds = set()
                kinds.add(kind)
            elif level < 8:
                step = 0 if layout.is_repeater(cell) else 1
                for out in layout.output_nets(cell):
                    heapq.heappush(pending, (level + step, out))
    return kinds


# SCAN SHIFT PATHS
def shift_paths(layout, chains_path, hold_stage):
    order = []
    with open(chains_path) as chains:
        for line in chains:
            if line.startswith("#") or line.startswith("chain\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) >= 4:
                order.append((int(words[0]), int(words[1]), words[2], clean(words[3])))
    paths = []
    previous = {}
    for chain, position, kind, inst in order:
        pin = "D" if kind == "lockup" else "SI"
        net = layout.net_of.get((inst, pin))
        buffers = []
        while net is not None:
            source = layout.driver.get(net)
            if source is None or not layout.is_repeater(source[0]):
                break
            buffers.append(source[0])
            net = layout.input_net(source[0])
        source = layout.driver.get(net) if net is not None else None
        launch = source[0] if source else "undriven"
        expected = previous.get(chain, "PIN")
        if launch != expected:
            raise SystemExit(f"cell_growth: {inst}/{pin} is driven by {launch}, the chain list names {expected}")
        previous[chain] = inst
        if kind == "lockup":
            continue
        flop = launch
        if launch != "PIN" and LATCH.match(layout.master(launch)):
            flop = latch_launch(layout, launch)
        paths.append({
            "chain": chain, "position": position, "capture": inst, "launch": flop,
            "latch": launch if flop != launch else "",
            "buffers": buffers,
            "hold": collections.Counter(hold_stage[b] for b in buffers if b in hold_stage),
        })
    return paths


def latch_launch(layout, latch):
    source = layout.driver.get(layout.net_of.get((latch, "D")))
    while source and layout.is_repeater(source[0]):
        source = layout.driver.get(layout.input_net(source[0]))
    return source[0] if source else "undriven"


# CLASSES
def behind_port(layout, inst, port):
    net = layout.input_net(inst)
    for _ in range(64):
        source = layout.driver.get(net)
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] == port
        if not layout.is_repeater(source[0]):
            return False
        net = layout.input_net(source[0])
    return False


def classify(name, master, stage, layout):
    spare = re.match(r"spare_(c?)\w*?_", name)
    if spare:
        return f"spares: {'channel' if spare.group(1) else 'grid'} islands"
    if name.startswith("clkbuf_"):
        return f"clock tree: tree builder, {tree_domain(layout, name)}"
    if name.endswith("_clock_buffer"):
        return "clock tree: macro clock buffers"
    if re.search(r"_scan_delay\d+$", name):
        return "clock tree: clk_scan delay at the divided muxes"
    if re.search(r"_delay\d+$", name):
        return "clock tree: divider clock delay"
    if name.endswith("_data_buffer"):
        return "clock tree: divider data isolation"
    if re.match(r"scan_chain\d+_lockup\d+$", name):
        return "scan lock-up latches"
    if name.startswith("scan_enable_level"):
        return "scan enable tree"
    if TIE.match(master):
        return f"ties ({stage})"
    if re.match(r"(input|output)\d+$", name):
        return f"port buffers ({stage})"
    if re.match(r"hold\d+$", name):
        return "hold"
    match = re.match(r"(rebuffer|load_slew|remap|split|max_cap|max_length|wire|clone|gate_clone)\d+$", name)
    if match:
        where = " on scan_en" if behind_port(layout, name, "scan_en") else ""
        return f"timing repair: {match.group(1)}{where} ({stage})"
    return "unclassified"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True,
                        help="LABEL=DEF in flow order, the last one the routed layout")
    parser.add_argument("--eco-stage", required=True, help="label of the first stage after the hold ECO")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose cell counts must match")
    parser.add_argument("--shift-table", help="write one row per SI pin for the timing session")
    parser.add_argument("--unclassified", help="write the names of unclassified cells")
    parser.add_argument("--hold-limit", type=int, help="most hold buffers the final layout may hold")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    labels = []
    presence = []
    for item in args.stage:
        label, _, path = item.partition("=")
        labels.append(label)
        presence.append(read_def_components(path))
        print(f"stage {label}: {len(presence[-1])} components", file=sys.stderr)
    if args.eco_stage not in labels:
        raise SystemExit(f"cell_growth: no stage labelled {args.eco_stage}")
    final = presence[-1]
    ports, nets = read_def_nets(args.stage[-1].partition("=")[2])
    layout = Layout(final, masters, ports, nets)

    synth = {name: master for name, master in read_netlist_cells(args.synth).items()
             if not masters.get(master, {"class": ""})["class"].startswith("BLOCK")}

    # FINAL CELLS
    rows = collections.defaultdict(lambda: [0, 0.0])
    hold_stage = {}
    resized = collections.Counter()
    unclassified = []
    macros = physical = 0
    for name, master in final.items():
        kind = masters.get(master)
        if kind is None:
            raise SystemExit(f"cell_growth: no LEF view of {master}")
        if kind["class"].startswith("BLOCK"):
            macros += 1
            continue
        if kind["class"] in PHYSICAL_CLASSES or kind["class"].startswith("ENDCAP"):
            physical += 1
            label = "physical: " + re.sub(r"(x\w+)?_ASAP7.*", "", master)
        elif name in synth:
            label = "synthesized"
            if synth[name] != master:
                resized["scan swap" if SCAN_FLOP.match(master) else "resized or VT swapped"] += 1
        else:
            stage = first_stage(name, presence, labels)
            label = classify(name, master, stage, layout)
            if label == "hold":
                hold_stage[name] = "ECO" if labels.index(stage) >= labels.index(args.eco_stage) \
                    else f"flow {stage}"
                kinds = served_endpoints(layout, name)
                if not kinds:
                    served = "unclassified"
                elif len(kinds) == 1:
                    served = next(iter(kinds))
                else:
                    served = "mixed: " + "+".join(sorted(kinds))
                label = f"hold buffers: {hold_stage[name]}, {served}"
            elif label == "unclassified":
                unclassified.append((name, master, stage))
        rows[label][0] += 1
        rows[label][1] += kind["area"]

    removed = collections.defaultdict(lambda: [0, 0.0])
    for name, master in synth.items():
        if name not in final:
            gone = next((labels[index] for index in range(len(labels)) if name not in presence[index]), "?")
            removed[f"synthesized cells removed ({gone})"][0] -= 1
            removed[f"synthesized cells removed ({gone})"][1] -= masters.get(master, {"area": 0.0})["area"]

    # TABLE
    placed = len(final) - macros - physical
    growth = placed - len(synth)
    print(f"synthesized cells: {len(synth)}")
    print(f"placed cells: {placed} (fill, decap and tap cells {physical} and macros {macros} not counted)")
    placed_area = sum(area for label, (_, area) in rows.items() if not label.startswith('physical'))
    spare_area = sum(area for label, (_, area) in rows.items() if label.startswith('spares'))
    print(f"placed cell area: {placed_area:.1f} um2 (logic {placed_area - spare_area:.1f}, spares {spare_area:.1f})")
    print(f"growth: {growth:+d}")
    print()
    print(f"{'class':60s} {'cells':>8s} {'area um2':>9s}")
    growth_rows = {label: row for label, row in rows.items()
                   if label != "synthesized" and not label.startswith("physical")}
    growth_rows.update(removed)
    for label in sorted(growth_rows, key=lambda label: (label.startswith("hold"), label.startswith("synth"), label)):
        count, area = growth_rows[label]
        print(f"{label:60s} {count:8d} {area:9.1f}")
    added = sum(count for count, _ in growth_rows.values())
    count, area = rows.get("unclassified", [0, 0.0]) if "unclassified" not in growth_rows else (None, None)
    if count is not None:
        print(f"{'unclassified':60s} {count:8d} {area:9.1f}")
    print(f"{'total growth':60s} {added:8d} {sum(area for _, area in growth_rows.values()):9.1f}")
    print()
    print(f"{'not in the placed count':60s} {'cells':>8s} {'area um2':>9s}")
    for label in sorted(rows):
        if label.startswith("physical"):
            print(f"{label:60s} {rows[label][0]:8d} {rows[label][1]:9.1f}")
    print(f"{'macros':60s} {macros:8d}")
    print()
    print(f"synthesized cells kept: {rows['synthesized'][0]}, of which "
          + ", ".join(f"{label} {count}" for label, count in sorted(resized.items())))

    # STAGES
    def placed_cells(cells):
        return {name: master for name, master in cells.items()
                if not masters[master]["class"].startswith("BLOCK")
                and masters[master]["class"] not in PHYSICAL_CLASSES}

    print()
    print("resized: another master under the same name, the swap to scan flops not counted")
    print(f"{'stage':24s} {'placed':>8s} {'added':>7s} {'removed':>8s} {'resized':>8s} {'physical':>9s}")
    before = synth
    print(f"{'synthesis':24s} {len(synth):8d}")
    for label, cells in zip(labels, presence):
        now = placed_cells(cells)
        added_here = sum(1 for name in now if name not in before)
        removed_here = sum(1 for name in before if name not in now)
        resized_here = sum(1 for name, master in now.items() if name in before and before[name] != master
                           and (SCAN_FLOP.match(before[name]) or not SCAN_FLOP.match(master)))
        print(f"{label:24s} {len(now):8d} {added_here:7d} {removed_here:8d} {resized_here:8d} "
              f"{len(cells) - len(now) - sum(1 for master in cells.values() if masters[master]['class'].startswith('BLOCK')):9d}")
        before = now

    # SHIFT PATHS
    paths = shift_paths(layout, args.chains, hold_stage)
    branch = {}
    for path in paths:
        for inst in (path["launch"], path["capture"]):
            if inst not in branch:
                branch[inst] = ("port", "port") if inst == "PIN" else clock_branch(layout, inst)
    summary = collections.defaultdict(lambda: [0, 0, collections.Counter(), collections.Counter()])
    for path in paths:
        gate_from, root_from = branch[path["launch"]]
        gate_to, root_to = branch[path["capture"]]
        if path["launch"] == "PIN":
            relation = "from scan_in"
        elif root_from != root_to:
            relation = f"domains {root_from} to {root_to}"
        elif gate_from != gate_to:
            relation = f"{'gated' if gate_from else 'ungated'} to {'other gate' if gate_from and gate_to else 'gated' if gate_to else 'ungated'}"
        else:
            relation = "same branch"
        path["relation"] = relation
        path["from"] = f"{root_from}/{gate_from or '-'}"
        path["to"] = f"{root_to}/{gate_to or '-'}"
        entry = summary[relation]
        entry[0] += 1
        entry[1] += sum(1 for b in path["buffers"] if b in hold_stage)
        entry[2].update(path["hold"])
        entry[3][min(sum(path["hold"].values()), 9)] += 1
    print()
    print(f"{'SI paths':40s} {'paths':>7s} {'hold bufs':>9s} {'per path':>8s}  by stage")
    for relation in sorted(summary):
        count, holds, stages, _ = summary[relation]
        print(f"{relation:40s} {count:7d} {holds:9d} {holds / count:8.2f}  "
              + ", ".join(f"{stage} {n}" for stage, n in sorted(stages.items())))
    print()
    print("SI paths by hold buffers on the path (9 stands for 9 or more)")
    for relation in sorted(summary):
        histogram = summary[relation][3]
        print(f"{relation:40s} " + " ".join(f"{n}:{histogram[n]}" for n in range(10)))

    if args.shift_table:
        with open(args.shift_table, "w") as table:
            table.write("capture\tlaunch\tlatch\trelation\tfrom\tto\thold_flow\thold_eco\tbuffers\n")
            for path in paths:
                eco = path["hold"].get("ECO", 0)
                flow = sum(path["hold"].values()) - eco
                table.write(f"{path['capture']}\t{path['launch']}\t{path['latch']}\t{path['relation']}\t"
                            f"{path['from']}\t{path['to']}\t{flow}\t{eco}\t{len(path['buffers'])}\n")
    if args.unclassified:
        with open(args.unclassified, "w") as listing:
            for name, master, stage in sorted(unclassified):
                listing.write(f"{name}\t{master}\t{stage}\n")

    # CONSISTENCY
    failures = []
    if added != growth:
        failures.append(f"classes add up to {added}, not {growth}")
    if args.signoff_report:
        with open(args.signoff_report) as report:
            figures = json.load(report)["figures"]
        for figure, count in (("placed_cells", placed), ("synth_cells", len(synth))):
            if figures.get(figure) != count:
                failures.append(f"{figure} {count}, sign-off counted {figures.get(figure)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {placed} placed cells = {len(synth)} synthesized {growth:+d}, every cell in one class")

    # HOLD BUFFERS
    if args.hold_limit is not None:
        count = len(hold_stage)
        verdict = "PASS" if count <= args.hold_limit else "FAIL"
        print(f"{verdict}  hold buffers {count} (limit {args.hold_limit})")
        if count > args.hold_limit:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

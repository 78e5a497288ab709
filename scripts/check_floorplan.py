#!/usr/bin/env python3
# Awka-AME floorplan and scan check

import os
import re
import sys
from collections import defaultdict, deque

MEMORY_COUNT = {"fakeram_256x128": 5, "fakeram_256x64": 2, "fakeregfile_64x64": 2}
PIN_EDGES = [
    (r"ref_", "top"),
    (r"cu_", "left"),
    (r"res_", "right"),
    (r"(reg_|scan_|clk$|reg_clk$|rst_n$|reg_rst_n$)", "bottom"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CONE_LIMIT = 32
SPARE_PREFIX = "spare_"


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check: setting {name} is missing; run this check through 'make check-floorplan'")
    return value


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check: {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body).group(1)
            pins = {}
            edge_pins = False
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
                if use is None or use.group(1) == "SIGNAL":
                    edge_pins |= bool(re.search(r"RECT 0\.000? ", pin_body))
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind,
                           "pins": pins, "pins_west": edge_pins}
    return cells


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(step_x)))

    components = {}
    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) if place else 0, "y": int(place.group(3)) if place else 0,
                            "orient": place.group(4) if place else ""}
    design["components"] = components

    pins = {}
    for statement in statements(section("PINS")):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        places = [(int(x), int(y)) for x, y in re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)]
        pins[name] = {"net": net, "direction": direction.group(1) if direction else "INPUT",
                      "use": use.group(1) if use else "SIGNAL", "layers": layers, "places": places}
    design["pins"] = pins

    nets = {}
    for statement in statements(section("NETS")):
        name = statement.split()[1]
        head = statement.split("+")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        routed = re.findall(r"(?:ROUTED|NEW) (\S+)", statement)
        nets[name] = {"connections": connections, "layers": routed}
    design["nets"] = nets

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")))
    design["blockages"] = []
    for statement in statements(section("BLOCKAGES")):
        if statement.split()[1] == "PLACEMENT":
            box = [int(v) for v in re.findall(r"-?\d+", statement.split("RECT")[1])[:4]]
            design["blockages"].append(("soft" if "+ SOFT" in statement else "hard", box))
    return design


def box_of(component, cell, units):
    width = round(cell["width"] * units)
    height = round(cell["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, info in design["nets"].items():
            for instance, pin in info["connections"]:
                if instance == "PIN":
                    direction = design["pins"][pin]["direction"]
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(instance, pin)] = net
                master = design["components"][instance]["master"]
                if cells[master]["pins"].get(pin, ("INPUT", ""))[0] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def is_buffer(self, instance):
        return re.match(r"(BUF|INV|HB|CKINV)", self.master(instance)) is not None

    def is_flop(self, instance):
        return re.match(r"(SDFH|SDFL|DFF)", self.master(instance)) is not None

    def source(self, net):
        # Follow a net back through buffers and inverters to its port or driving cell
        while net in self.driver:
            instance, pin = self.driver[net]
            if instance == "PIN" or not self.is_buffer(instance):
                return instance, pin
            net = self.pin_net.get((instance, "A"))
        return None, None

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        while net:
            source, pin = self.source(net)
            if source == "PIN":
                return pin
            if source is None or not self.master(source).startswith("ICG"):
                return None
            net = self.pin_net.get((source, "CLK"))
        return None

    def cone_flops(self, instance):
        # Flops that reach a D pin through a few cells of logic; memories end the search
        found, seen = [], set()
        queue = deque([self.pin_net.get((instance, "D"))])
        while queue and len(seen) < CONE_LIMIT:
            net = queue.popleft()
            if net not in self.driver or self.driver[net][0] == "PIN":
                continue
            source = self.driver[net][0]
            if source in seen:
                continue
            seen.add(source)
            cell = self.cells[self.master(source)]
            if cell["class"] == "BLOCK":
                continue
            if self.is_flop(source):
                found.append(source)
                continue
            for pin, (direction, use) in cell["pins"].items():
                if direction == "INPUT" and use == "SIGNAL" and (source, pin) in self.pin_net:
                    queue.append(self.pin_net[(source, pin)])
        return found

    def through_buffers(self, net):
        # Loads of a net, looking through buffers and inverters
        loads, queue = [], deque([net])
        while queue:
            for instance, pin in self.loads.get(queue.popleft(), []):
                if self.is_buffer(instance):
                    output = self.pin_net.get((instance, "Y"))
                    if output:
                        queue.append(output)
                else:
                    loads.append((instance, pin))
        return loads


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED_DEF")
    def_path = sys.argv[1]
    report = Report()
    lefs = [setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()
    print(f"check: reading {len(lefs)} cell and memory LEF files")
    cells = read_lef(lefs)
    print(f"check: reading {def_path}")
    design = read_def(def_path)
    units = design["units"]
    components = design["components"]
    print(f"check: {len(components)} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    report.check(not unknown, f"every master is in the LEF files {unknown[:5] if unknown else ''}")
    if unknown:
        return finish(report)

    # Outline
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + round(0.27 * units))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    margin = float(setting("CORE_MARGIN"))
    inset = [(core[0] - die[0]) / units, (core[1] - die[1]) / units, (die[2] - core[2]) / units,
             (die[3] - core[3]) / units]
    report.check(all(abs(m - margin) < 0.01 for m in inset),
                 f"core {core_width:.2f} x {core_height:.2f} um lies {margin} um inside the die")
    aspect = float(setting("CORE_ASPECT_RATIO"))
    report.check(abs(core_height / core_width - aspect) < 0.02 * aspect,
                 f"core height over width {core_height / core_width:.3f}, planned {aspect}")

    # Utilisation of cells, taps and memories over the core
    area = 0.0
    for component in components.values():
        cell = cells[component["master"]]
        if cell["class"] in ("CORE", "CORE WELLTAP", "BLOCK", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
            area += cell["width"] * cell["height"]
    utilisation = 100 * area / (core_width * core_height)
    target = float(setting("CORE_UTILIZATION"))
    growth = float(setting("CELL_GROWTH"))
    low = target / (1 + growth) - 2
    report.check(low <= utilisation <= target + 2,
                 f"utilisation {utilisation:.1f}% before the clock tree, within {low:.1f}% to {target + 2:.1f}% "
                 f"for {target:.0f}% with {growth:.0%} growth to come")
    # Hold a grade in a fixed outline to the limit of utilisation at every stage
    limit = os.environ.get("UTILISATION_LIMIT")
    if limit:
        report.check(utilisation <= float(limit), f"utilisation {utilisation:.2f}% at most {float(limit):g}%")

    # Memories along the north edge
    macros = {name: c for name, c in components.items() if cells[c["master"]]["class"] == "BLOCK"}
    counts = defaultdict(int)
    for component in macros.values():
        counts[component["master"]] += 1
    report.check(dict(counts) == MEMORY_COUNT, f"memories {dict(counts)}")
    boxes = {name: box_of(c, cells[c["master"]], units) for name, c in macros.items()}
    tolerance = round(0.05 * units)
    # A stacked memory stands a halo below the one above it, because memories that meet
    # break the M4 spacing rule with their supply pins and obstructions.
    stack_gap = round(float(setting("MACRO_PLACE_HALO").split()[1]) * units)
    flush = {}
    for name in sorted(boxes, key=lambda n: -boxes[n][3]):
        box = boxes[name]
        flush[name] = abs(box[3] - core[3]) <= tolerance or any(
            flush.get(other) and abs(boxes[other][1] - box[3] - stack_gap) <= tolerance and overlap(
                (box[0], 0, box[2], 1), (boxes[other][0], 0, boxes[other][2], 1)) for other in boxes)
    for name in sorted(macros):
        component, box = macros[name], boxes[name]
        cell = cells[component["master"]]
        report.check(component["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({component['status']})")
        report.check(component["orient"] in ("N", "FN"), f"{name} stands in R0 or MY ({component['orient']})")
        report.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"{name} lies inside the core")
        report.check(flush[name], f"{name} stands against the north edge or a halo under a memory that does")
        others = [boxes[o] for o in boxes if o != name]
        report.check(not any(overlap(box, other) for other in others), f"{name} overlaps no memory")

        # The pin edge must face a channel
        pins_east = cell["pins_west"] == (component["orient"] == "FN")
        channel_min = float(setting("MACRO_PLACE_CHANNEL").split()[0])
        if pins_east:
            facing = [o[0] for o in others if o[1] < box[3] and box[1] < o[3] and o[0] >= box[2]] + [core[2]]
            gap = (min(facing) - box[2]) / units
        else:
            facing = [o[2] for o in others if o[1] < box[3] and box[1] < o[3] and o[2] <= box[0]] + [core[0]]
            gap = (box[0] - max(facing)) / units
        report.check(gap >= channel_min,
                     f"{name} pins face {'east' if pins_east else 'west'} onto {gap:.2f} um (at least {channel_min})")

    # Halos kept by placement blockages and free of cells
    halo_x, halo_y = (round(float(v) * units) for v in setting("MACRO_PLACE_HALO").split())
    hard = [box for kind, box in design["blockages"] if kind == "hard"]
    standard = [(name, box_of(c, cells[c["master"]], units)) for name, c in components.items()
                if cells[c["master"]]["class"] == "CORE" and c["status"] != "UNPLACED"]
    for name, box in sorted(boxes.items()):
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        covered = any(b[0] <= halo[0] and b[1] <= halo[1] and b[2] >= halo[2] and b[3] >= halo[3] for b in hard)
        report.check(covered, f"{name} has a placement blockage over its halo")
        intruders = [n for n, b in standard if overlap(b, halo)]
        report.check(not intruders, f"{name} halo holds no cell {intruders[:3] if intruders else ''}")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, f"every cell is placed {unplaced[:3] if unplaced else ''}")

    # Pins by edge, on signal layers
    top_layer = setting("MAX_ROUTING_LAYER")
    report.check(top_layer == "M7", f"signals are routed up to {top_layer}, the specification's M7")
    allowed = LAYER_ORDER[:LAYER_ORDER.index("M7") + 1]
    wrong_side, wrong_layer = [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if any(layer not in allowed for layer in pin["layers"]):
            wrong_layer.append(name)
        bare = name.replace("\\", "")
        edge = next((side for pattern, side in PIN_EDGES if re.match(pattern, bare)), None)
        x, y = pin["places"][0] if pin["places"] else (None, None)
        side = {die[1]: "bottom", die[3]: "top"}.get(y) or {die[0]: "left", die[2]: "right"}.get(x)
        if side is None and x is not None:
            side = min((abs(y - die[1]), "bottom"), (abs(die[3] - y), "top"), (abs(x - die[0]), "left"),
                       (abs(die[2] - x), "right"))[1]
        if edge != side:
            wrong_side.append(f"{bare} on {side}, not {edge}")
    report.check(not wrong_side, f"every signal pin stands on its interface's edge {wrong_side[:4] if wrong_side else ''}")
    report.check(not wrong_layer, f"every signal pin is on M1 to M7 {wrong_layer[:4] if wrong_layer else ''}")
    clock_x = design["pins"]["clk"]["places"][0][0]
    report.check(abs(clock_x - (die[0] + die[2]) / 2) <= 0.05 * (die[2] - die[0]),
                 f"clk enters at {clock_x / units:.2f} um, the middle of the south edge")
    supply = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    report.check(supply and all(set(p["layers"]) == {"M9"} for p in supply), "the supply pins are on M9")
    report.check({"M8", "M9"} <= design["special_layers"], "M8 and M9 carry supply straps")
    high = sorted(n for n, info in design["nets"].items()
                  if any(layer not in allowed for layer in info["layers"] if layer in LAYER_ORDER))
    report.check(not high, f"no signal wire above M7 {high[:3] if high else ''}")

    # Spare cells, each input on a tie-low cell and each output free
    netlist = Netlist(design, cells)
    spares = sorted(n for n in components if n.startswith(SPARE_PREFIX))
    groups = {n[len(SPARE_PREFIX):].split("_")[0] for n in spares}
    kinds = defaultdict(int)
    untied, driving = [], []
    for name in spares:
        kinds[re.sub(r"\d+$", "", name.split("_")[-1])] += 1
        for pin, (direction, use) in cells[netlist.master(name)]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = netlist.pin_net.get((name, pin))
            if direction == "INPUT":
                driver = netlist.driver.get(net, (None, None))[0]
                if driver in (None, "PIN") or not netlist.master(driver).startswith("TIELO"):
                    untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and not netlist.master(name).startswith("TIELO") and netlist.loads.get(net):
                driving.append(f"{name}/{pin}")
    mix = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    report.check(spares, f"{len(spares)} spare cells in {len(groups)} groups {f'({mix})' if spares else ''}")
    report.check(not untied, f"every spare input is tied low {untied[:3] if untied else ''}")
    report.check(not driving, f"every spare output is free {driving[:3] if driving else ''}")

    # Scan flops, enable tree and chains. Spare flops stay off the chains, with their clock and
    # data tied low until an ECO puts them to use, so the flop rules leave them out.
    flops = sorted(n for n in components if netlist.is_flop(n) and not n.startswith(SPARE_PREFIX))
    scan = [n for n in flops if netlist.master(n).startswith("SDFH")]
    plain = [n for n in flops if n not in scan]
    reset_sources = {"rst_n", "reg_rst_n"}
    synchroniser = set()
    grown = True
    while grown:
        grown = False
        for name in plain:
            source, pin = netlist.source(netlist.pin_net.get((name, "D")))
            if name not in synchroniser and ((source == "PIN" and pin in reset_sources) or source in synchroniser):
                synchroniser.add(name)
                grown = True
    report.check(set(plain) == synchroniser and len(plain) >= 4,
                 f"{len(scan)} scan flops; the {len(plain)} plain flops are the reset synchronisers'")

    enable_net = design["pins"]["scan_en"]["net"]
    enabled = {inst for inst, pin in netlist.through_buffers(enable_net) if pin == "SE"}
    report.check(enabled >= set(scan), f"scan_en reaches the SE pin of all {len(scan)} scan flops")
    tree, fanout = 0, 0
    queue = deque([enable_net])
    while queue:
        net = queue.popleft()
        fanout = max(fanout, len(netlist.loads.get(net, [])))
        for instance, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(instance):
                tree += 1
                queue.append(netlist.pin_net.get((instance, "Y")))
    report.check(tree > 0 and fanout <= 64, f"scan_en drives a tree of {tree} buffers, fanout at most {fanout}")

    chains = int(setting("SCAN_CHAINS"))
    register_chain = int(setting("SCAN_REGISTER_CHAIN"))
    lengths, members = {}, set()
    for chain in range(chains):
        port = f"scan_in\\[{chain}\\]" if f"scan_in\\[{chain}\\]" in design["pins"] else f"scan_in[{chain}]"
        out_port = port.replace("scan_in", "scan_out")
        if port not in design["pins"] or out_port not in design["pins"]:
            report.check(False, f"chain {chain} has ports scan_in[{chain}] and scan_out[{chain}]")
            continue
        order, net, ok = [], design["pins"][port]["net"], True
        while True:
            sinks = [inst for inst, pin in netlist.through_buffers(net) if pin == "SI"]
            if len(sinks) != 1:
                ok = len(sinks) == 0
                break
            if sinks[0] in members or sinks[0] in order:
                ok = False
                break
            order.append(sinks[0])
            net = netlist.pin_net.get((sinks[0], "QN"))
        out_net = design["pins"][out_port]["net"]
        gate, _ = netlist.source(out_net)
        gate_inputs = [netlist.pin_net.get((gate, pin)) for pin in ("A", "B")] if gate not in (None, "PIN") else []
        ends = order and any(netlist.source(n)[0] == order[-1] for n in gate_inputs if n)
        mode_gated = any(netlist.source(n) == ("PIN", "scan_mode") for n in gate_inputs if n)
        report.check(ok and ends and mode_gated,
                     f"chain {chain} runs from scan_in[{chain}] through {len(order)} flops to scan_out[{chain}], "
                     f"gated by scan_mode")
        clocks = {netlist.clock_root(inst) for inst in order}
        expected = "reg_clk" if chain == register_chain else "clk"
        report.check(clocks == {expected}, f"chain {chain} is clocked by {expected} alone ({sorted(map(str, clocks))})")
        if order:
            last = order[-1]
            crossing = [f for f in netlist.cone_flops(last) if netlist.clock_root(f) not in (expected, None)]
            report.check(not crossing, f"chain {chain} ends on {last}, which takes nothing from the other clock")
        lengths[chain] = len(order)
        members.update(order)
    report.check(members == set(scan), f"every scan flop is on exactly one chain ({len(members)} of {len(scan)})")
    core_lengths = [length for chain, length in lengths.items() if chain != register_chain]
    report.check(core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"the clk chains are balanced: {core_lengths}")
    return finish(report)


def finish(report):
    if report.failures:
        print(f"check: FAILED, {report.failures} rules broken")
        return 1
    print("check: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Placement picture by unit

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix; the longest prefix that matches wins
UNITS = [
    ("reference loader", "#d62728", ["u_ref_loader."]),
    ("CU loader", "#ff7f0e", ["u_cu_loader."]),
    ("window fetch", "#2ca02c", ["u_datapath.u_window_fetch."]),
    ("row alignment", "#9edc5a", ["u_datapath.u_row_align."]),
    ("horizontal filter", "#1f5fd4", ["u_datapath.u_interp_h."]),
    ("vertical filter", "#17becf", ["u_datapath.u_interp_v."]),
    ("SAD and cost", "#9467bd", ["u_datapath.u_sad_cost.", "u_datapath.u_rate_table."]),
    ("subblock vectors", "#e377c2", ["u_datapath.u_sbv_gen."]),
    ("level sequencer", "#8c564b", ["u_level_seq."]),
    ("rotation-zoom", "#c8c81e", ["u_level_seq.u_rz_"]),
    ("result output", "#1b1b70", ["u_result_out."]),
    ("register block", "#f2b632", ["u_regs."]),
    ("memory inputs", "#7b4173", []),
]
GREY = ("clock, scan, hold and tie", "#b4b4b4")
MEMORY_UNIT = "memory inputs"

# Nets wider than this (resets, enables, scan enable) would join unrelated logic
FANOUT_LIMIT = 32

# Pins that join cells only through scan or the clock
SKIPPED_PINS = {"SI", "SE", "CLK"}

# Interfaces by port prefix
PORT_GROUPS = ["ref_", "cu_", "res_", "reg_", "scan_"]


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            outputs = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.S | re.M)
                       if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
            if size:
                macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE", outputs)
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale,
                                    place.group(3))

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if len(words) > 1 and words[0] == "-" and place:
            pins[words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        connections = statement.split("+", 1)[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return die, components, pins, nets


def unit_of(name):
    best = None
    for unit, _, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (unit, len(prefix))
    return best[0] if best else None


def trace_clock(components, nets):
    """Buffers and inverters that carry clk or reg_clk, followed through the clock gates."""
    net_of_pin = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    clock = set()
    pending = [net for net, connections in nets.items() if ("PIN", "clk") in connections or ("PIN", "reg_clk") in connections]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            master = components.get(instance, ("",))[0]
            if re.match(r"(BUF|INV|CKINV)", master) and pin == "A":
                clock.add(instance)
                output = net_of_pin.get((instance, "Y"))
            elif master.startswith("ICG") and pin == "CLK":
                output = net_of_pin.get((instance, "GCLK"))
            else:
                continue
            if output and output not in seen:
                seen.add(output)
                pending.append(output)
    return clock


def assign_units(components, nets, macros):
    """Name the unit of every cell, by hierarchy where it has one and by connectivity where not."""
    label = {}
    grey = set()
    clock = trace_clock(components, nets)
    for name, (master, *_) in components.items():
        kind = macros[master][2]
        if kind == "BLOCK":
            label[name] = MEMORY_UNIT
        elif kind != "CORE" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif master.startswith(("TIEHI", "TIELO")) or name in clock or name.startswith(("hold", "clkbuf", "clkload")):
            grey.add(name)
        elif unit_of(name):
            label[name] = unit_of(name)
    named = len(label)

    # Give each driver the majority unit of the cells that it feeds, a layer at a time, so that
    # logic goes with the registers that it computes rather than with those that feed it
    order = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
    drivers = {}
    input_nets = defaultdict(list)
    for net, connections in nets.items():
        driver = [instance for instance, pin in connections
                  if instance in components and pin in macros[components[instance][0]][3]]
        if len(driver) != 1:
            continue
        drivers[net] = driver[0]
        for instance, pin in connections:
            if instance in components and instance != driver[0] and pin not in SKIPPED_PINS:
                input_nets[instance].append(net)

    def spread(frontier, neighbours):
        layers = 0
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in neighbours(cell):
                    if other not in label and other not in grey:
                        votes[other][label[cell]] += 1
            for cell, count in votes.items():
                label[cell] = min(count, key=lambda unit: (-count[unit], order[unit]))
            frontier = list(votes)
            layers += 1 if frontier else 0
        return layers

    backward = spread(list(label), lambda cell: [drivers[net] for net in input_nets.get(cell, ())])

    # Join what is left, logic that feeds only ports or scan, through narrow nets either way
    cell_nets = defaultdict(list)
    net_cells = {}
    for net, connections in nets.items():
        cells = [instance for instance, pin in connections
                 if instance != "PIN" and instance in components and pin not in SKIPPED_PINS]
        if 1 < len(cells) <= FANOUT_LIMIT:
            net_cells[net] = cells
            for cell in cells:
                cell_nets[cell].append(net)
    either = spread(list(label), lambda cell: [other for net in cell_nets.get(cell, ()) for other in net_cells[net]])
    return label, grey, (named, backward, either)


def main():
    parser = argparse.ArgumentParser(description="picture of a placed DEF with its cells coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEFs")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # Read the layout
    macros = read_lef(arguments.lef)
    die, components, pins, nets = read_def(arguments.def_file)
    missing = sorted({master for master, *_ in components.values() if master not in macros})
    if missing:
        print(f"unit_picture: FAIL, no LEF size for {', '.join(missing[:5])}")
        return 1
    print(f"unit_picture: {len(components)} components, {len(nets)} nets in {arguments.def_file}")

    # Assign units
    label, grey, (named, backward, either) = assign_units(components, nets, macros)
    logic = [name for name, (master, *_) in components.items()
             if macros[master][2] == "CORE" and (name in grey or name in label)]
    unreached = [name for name, (master, *_) in components.items()
                 if macros[master][2] == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP"))
                 and name not in grey and name not in label]
    print(f"unit_picture: {named} cells and memories named by hierarchy, {len(label) - named} joined by "
          f"connectivity ({backward} layers toward the drivers, then {either} either way), {len(grey)} clock, "
          f"hold or tie cells, {len(unreached)} reached by neither and drawn grey")
    for name in unreached:
        grey.add(name)

    # Count cells and centroids by unit
    members = defaultdict(list)
    for name in logic + unreached:
        if name in grey:
            members[GREY[0]].append(name)
        else:
            members[label[name]].append(name)

    def centre(name):
        master, x, y, orient = components[name]
        width, height = macros[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    print(f"{'unit':26s} {'cells':>6s} {'x um':>7s} {'y um':>7s}")
    for unit, _, _ in UNITS + [(GREY[0], None, None)]:
        cells = members.get(unit, [])
        if cells:
            xs, ys = zip(*(centre(name) for name in cells))
            print(f"{unit:26s} {len(cells):6d} {sum(xs) / len(xs):7.1f} {sum(ys) / len(ys):7.1f}")

    # Long links: nets between two units, by their bounding box
    links = defaultdict(list)
    for net, connections in nets.items():
        cells = [instance for instance, _ in connections if instance in label and instance not in grey
                 and macros[components[instance][0]][2] == "CORE"]
        units = {label[cell] for cell in cells}
        if len(units) == 2 and len(cells) <= FANOUT_LIMIT:
            points = [centre(cell) for cell in cells]
            xs, ys = zip(*points)
            links[tuple(sorted(units))].append(max(xs) - min(xs) + max(ys) - min(ys))
    print(f"{'link between units':52s} {'nets':>5s} {'mean um':>8s}")
    ranked = sorted(links.items(), key=lambda item: -sum(item[1]))
    for (first, second), lengths in ranked[:12]:
        print(f"{first + ' to ' + second:52s} {len(lengths):5d} {sum(lengths) / len(lengths):8.1f}")

    # Port links: from each pin through its buffers to the logic that it serves
    port_net = {}
    instance_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                instance_nets[instance].append(net)
    print(f"{'interface':10s} {'pins':>5s} {'mean um':>8s} {'max um':>7s}  units served")
    for group in PORT_GROUPS:
        distances = []
        served = Counter()
        for pin in (pin for pin in pins if pin.startswith(group) and pin in port_net):
            pending, seen = [port_net[pin]], set()
            while pending:
                net = pending.pop()
                for instance, _ in nets[net]:
                    if instance not in components or instance in seen:
                        continue
                    seen.add(instance)
                    if re.match(r"(BUF|INV)", components[instance][0]):
                        pending.extend(instance_nets[instance])
                    elif instance in label:
                        x, y = centre(instance)
                        distances.append(abs(x - pins[pin][0]) + abs(y - pins[pin][1]))
                        served[label[instance]] += 1
        if distances:
            units = ", ".join(unit for unit, _ in served.most_common(2))
            print(f"{group + '*':10s} {sum(1 for pin in pins if pin.startswith(group)):5d} "
                  f"{sum(distances) / len(distances):8.1f} {max(distances):7.1f}  {units}")

    # Draw the die, the cells by unit, the memories and the port groups
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    colours = {unit: colour for unit, colour, _ in UNITS}
    colours[GREY[0]] = GREY[1]
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(colours)}
    outline = layout.layer(100, 0)
    memory = layout.layer(101, 0)
    text = layout.layer(102, 0)

    top.shapes(outline).insert(db.DBox(*die))
    for unit, cells in members.items():
        shapes = top.shapes(layers[unit])
        for name in cells:
            master, x, y, orient = components[name]
            width, height = macros[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            shapes.insert(db.DBox(x, y, x + width, y + height))
    for name, (master, x, y, orient) in components.items():
        if macros[master][2] == "BLOCK":
            width, height = macros[master][:2]
            top.shapes(memory).insert(db.DBox(x, y, x + width, y + height))
            caption = db.DText(name.split(".")[0].replace("u_", "", 1).replace("_bank", " "),
                               db.DTrans(db.DVector(x + width / 2, y + height / 2)))
            caption.halign = db.HAlign.HAlignCenter
            top.shapes(text).insert(caption)

    # Mark the pins, and label each interface at the middle of its own
    for point in pins.values():
        top.shapes(outline).insert(db.DBox(point[0] - 0.6, point[1] - 0.6, point[0] + 0.6, point[1] + 0.6))
    for group in PORT_GROUPS:
        points = [point for pin, point in pins.items() if pin.startswith(group)]
        if not points:
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        caption = db.DText(group + "*", db.DTrans(db.DVector(x, y)))
        if y > die[3] - 1:
            caption.trans = db.DTrans(db.DVector(x, die[3] + 4))
            caption.halign = db.HAlign.HAlignCenter
        elif y < die[1] + 1:
            caption.trans = db.DTrans(db.DVector(x, die[1] - 4))
            caption.halign = db.HAlign.HAlignCenter
        elif x < die[0] + 1:
            caption.trans = db.DTrans(db.DVector(die[0] - 2, y))
            caption.halign = db.HAlign.HAlignRight
        else:
            caption.trans = db.DTrans(db.DVector(die[2] + 2, y))
        caption.valign = db.VAlign.VAlignCenter
        top.shapes(text).insert(caption)

    # Legend to the right of the die
    step = (die[3] - die[1]) / len(colours)
    left = die[2] + 16
    for index, unit in enumerate(colours):
        y = die[3] - step * (index + 1) + step * 0.2
        top.shapes(layers[unit]).insert(db.DBox(left, y, left + 6, y + step * 0.6))
        caption = db.DText(unit, db.DTrans(db.DVector(left + 9, y + step * 0.3)))
        caption.valign = db.VAlign.VAlignCenter
        top.shapes(text).insert(caption)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for unit, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = int(colours[unit][1:], 16)
        properties.frame_color = int(colours[unit][1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, colour, width in ((outline, 0x000000, 2), (memory, 0x000000, 3), (text, 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    frame = db.DBox(die[0] - 14, die[1] - 9, left + 84, die[3] + 9)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, frame, False)
    print(f"unit_picture: wrote {arguments.png}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

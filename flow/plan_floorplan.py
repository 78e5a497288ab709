#!/usr/bin/env python3
# Awka-AME floorplan plan

import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PIN_TRACK_PITCH = 0.048
PIN_TRACK_OFFSET = 0.012
MEMORY_ROLES = [
    ("P", "fakeram_256x128", r"cu_buffer"),
    ("W0", "fakeram_256x128", r"win_bank0"),
    ("W1", "fakeram_256x128", r"win_bank1"),
    ("W2", "fakeram_256x128", r"win_bank2"),
    ("W3", "fakeram_256x128", r"win_bank3"),
    ("H0", "fakeram_256x64", r"half_bank0"),
    ("H1", "fakeram_256x64", r"half_bank1"),
    ("Q0", "fakeregfile_64x64", r"quarter_bank0"),
    ("Q1", "fakeregfile_64x64", r"quarter_bank1"),
]


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"plan: setting {name} is missing from the environment")
    return value


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            rects = [tuple(float(v) for v in r)
                     for r in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)]
            edge_pins = [(y0 + y1) / 2 for x0, y0, x1, y1 in rects if x0 == 0.0]
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins_west": bool(edge_pins),
                "first_pin": min(edge_pins) if edge_pins else 0.0,
            }
    return cells


def read_instances(netlist, cells):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in cells:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plan_floorplan.py NETLIST PLAN_TCL, with the settings of flow/config.mk in the environment")
    netlist, plan_path = sys.argv[1:3]
    lefs = [setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()
    cells = read_lef_cells(lefs)
    instances = read_instances(netlist, cells)
    print(f"plan: {len(instances)} instances in {netlist}")

    # Count the cell area as the scan netlist will have it
    cell_area = 0.0
    flops = 0
    for master, _ in instances:
        if cells[master]["block"]:
            continue
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if twin != master:
            flops += 1
        size = cells[twin if twin in cells else master]
        cell_area += size["width"] * size["height"]
    print(f"plan: standard cells {cell_area:.1f} um2 after the scan swap of {flops} flops")

    # Find each memory by master, then its role by instance name
    roles = {}
    for role, master, name_pattern in MEMORY_ROLES:
        found = [name for cell, name in instances if cell == master and re.search(name_pattern, name)]
        if len(found) != 1:
            sys.exit(f"plan: expected one {master} named like {name_pattern}, found {found}")
        roles[role] = (found[0], cells[master])
    macro_area = sum(cell["width"] * cell["height"] for _, cell in roles.values())
    print(f"plan: {len(roles)} memories, {macro_area:.1f} um2")

    # Size the core for the target, taps included
    utilisation = float(setting("CORE_UTILIZATION")) / 100
    aspect = float(setting("CORE_ASPECT_RATIO"))
    growth = float(setting("CELL_GROWTH"))
    tap = cells[setting("TAP_CELL_NAME")]
    tap_distance = float(setting("TAPCELL_DISTANCE"))

    # An allowance in square microns, measured on an earlier layout, replaces the fraction. The
    # sides are then rounded up to the grid, so that the estimate never exceeds the target.
    growth_um2 = os.environ.get("CELL_GROWTH_UM2", "")
    allowance = float(growth_um2) if growth_um2 else cell_area * growth
    tap_area = 0.0
    for _ in range(5):
        core_area = (cell_area + allowance + tap_area + macro_area) / utilisation
        width = math.sqrt(core_area / aspect)
        rows = width * aspect / ROW_HEIGHT
        tap_area = rows * (width / (2 * tap_distance) + 2) * tap["width"] * tap["height"]
    if growth_um2:
        core_width = snap_up(width, SITE_WIDTH * 10)
        core_height = snap_up(core_width * aspect, ROW_HEIGHT * 2)
        rows = core_height / ROW_HEIGHT
        tap_area = rows * (core_width / (2 * tap_distance) + 2) * tap["width"] * tap["height"]
        print(f"plan: taps about {tap_area:.1f} um2, growth allowance {allowance:.1f} um2")
    else:
        core_width = snap(width, SITE_WIDTH * 10)
        core_height = snap(width * aspect, ROW_HEIGHT * 2)
        print(f"plan: taps about {tap_area:.1f} um2, growth allowance {growth:.0%}")
    print(f"plan: core {core_width:.3f} x {core_height:.3f} um for {utilisation:.0%}")

    # Take the core of a released outline where one is given, since a later grade keeps its place
    fixed_core = os.environ.get("CORE_SIZE")
    if fixed_core:
        core_width, core_height = (float(value) for value in fixed_core.split())
        print(f"plan: core fixed at {core_width:.3f} x {core_height:.3f} um, "
              f"{(cell_area + allowance + tap_area + macro_area) / (core_width * core_height):.1%} by the estimate")

    # Lay the memories along the north edge, west to east, pins facing the channels
    halo_x, halo_y = (float(x) for x in setting("MACRO_PLACE_HALO").split())
    channel_min = float(setting("MACRO_PLACE_CHANNEL").split()[0])
    channel_max = float(setting("MACRO_CHANNEL_MAX"))
    columns = [["P"], "chP", ["W0"], "chA", ["W1"], ["W2"], "chB", ["W3"], ["H0", "H1"], "chC", ["Q0", "Q1"]]
    facing = {"P": "east", "W0": "east", "W1": "west", "W2": "east", "W3": "west",
              "H0": "east", "H1": "east", "Q0": "west", "Q1": "west"}
    column_widths = [max(roles[r][1]["width"] for r in column) for column in columns if isinstance(column, list)]
    channels = [column for column in columns if isinstance(column, str)]
    spare = core_width - sum(column_widths)
    channel = min(channel_max, spare / len(channels))
    if channel < channel_min:
        sys.exit(f"plan: the core is too narrow for the memory row: channels of {channel:.2f} um "
                 f"against {channel_min} um; {core_width:.2f} um wide, "
                 f"{sum(column_widths) + len(channels) * channel_min:.2f} um needed")
    east_strip = spare - channel * len(channels)
    print(f"plan: channels {channel:.3f} um, {east_strip:.3f} um free east of the memory row")

    margin = float(setting("CORE_MARGIN"))
    core = (margin, margin, margin + core_width, margin + core_height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    if growth_um2:
        used = cell_area + allowance + tap_area + macro_area
        print(f"plan: core {core_width:.3f} x {core_height:.3f} um, {core_width * core_height:.0f} um2, "
              f"{used / (core_width * core_height):.2%} by the estimate")
        print(f"plan: die {die[2]:.3f} x {die[3]:.3f} um, {die[2] * die[3]:.0f} um2")
    placements = {}
    x = core[0]
    for column in columns:
        if isinstance(column, str):
            x += channel
            continue
        top = core[3]
        for role in column:
            name, cell = roles[role]
            pins_east = facing[role] == "east"
            orient = "MY" if pins_east == cell["pins_west"] else "R0"
            # Drop the memory to the first place below the edge where its pins sit on the M4 tracks
            pin = top - cell["height"] + cell["first_pin"] - PIN_TRACK_OFFSET
            y = top - cell["height"] - (pin - snap(pin, PIN_TRACK_PITCH))
            placements[role] = (name, round(x, 4), round(y, 4), orient, cell["width"], cell["height"])
            # Keep a halo between stacked memories: where they meet, their M4 supply pins and
            # obstructions break the spacing rule.
            top = y - halo_y
        x += max(roles[r][1]["width"] for r in column)

    # Keep pins off the edges that the memories cover
    lowest_west = min(p[2] for r, p in placements.items() if p[1] <= core[0] + 0.01)
    east_edge = [p[2] for p in placements.values() if p[1] + p[4] >= core[2] - 0.01]
    lowest_east = min(east_edge) if east_edge else core[3]

    with open(plan_path, "w") as plan:
        plan.write(f"# Floorplan plan, written by flow/plan_floorplan.py from {netlist}\n")
        plan.write(f"set plan_die {{{die[0]} {die[1]} {die[2]:.3f} {die[3]:.3f}}}\n")
        plan.write(f"set plan_core {{{core[0]} {core[1]} {core[2]:.3f} {core[3]:.3f}}}\n")
        plan.write(f"set plan_halo {{{halo_x} {halo_y}}}\n")
        plan.write(f"set plan_channel {channel:.3f}\n")
        for role, (name, px, py, orient, w, h) in placements.items():
            plan.write(f"set plan_memory({role}) {{{name} {px:.3f} {py:.3f} {orient}}}\n")
        plan.write(f"set plan_west_pins {{{core[1]:.3f} {lowest_west - halo_y:.3f}}}\n")
        plan.write(f"set plan_east_pins {{{core[1]:.3f} {lowest_east - halo_y:.3f}}}\n")
    for role, (name, px, py, orient, w, h) in placements.items():
        print(f"plan: {role:2} {name:40} at {px:8.3f} {py:8.3f} {orient}")
    print(f"plan: written {plan_path}")


if __name__ == "__main__":
    main()

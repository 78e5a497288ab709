#!/usr/bin/env python3
# Power report by group, unit and macro clock pin

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

# Sub-units that get their own row; every other named cell goes under its top-level instance
SUB_UNITS = ("u_datapath.",)

# Pins that join cells only through scan or the clock
SKIPPED_PINS = {"SI", "SE", "CLK"}

# Nets wider than this (resets, enables, scan enable) would join unrelated logic
FANOUT_LIMIT = 32

MILLIWATT = 1e3

NOTES = [
    "Clock network: every cell whose outputs all carry a propagated clk or reg_clk in the timer (trunk and",
    "leaf buffers and inverters, delay cells on clock nets, clock gates). Their switching is the switching",
    "of the clock nets. The net from the clk port to the first trunk buffer is driven by the port and is",
    "not counted.",
    "Registers: the timer's registers outside the clock network. Their clock-pin power is their internal",
    "power in a second pass with every pin but the clock held still.",
    "Macros, kit model: the Liberty power of the nine SRAMs, almost all of it the clock-pin energy. The",
    "fixed estimates of the limits file are added on top, as sign-off adds them.",
    "Units: by hierarchical name. Cells without one take the majority unit of the cells that they feed,",
    "a layer at a time, then of their neighbours on nets of at most 32 cells.",
    "Register groups: Yosys flattens the RTL, tags each flop with its register and lets opt_dff extract",
    "each flop's load enable. A group is the flops of one register on one clock that have an enable, and",
    "it loads in the cycles in which any of its enables (or the synchronous reset that overrides them) is",
    "active. The loads are counted in a simulation of that RTL on the workload. Routed flops join a group",
    "by the register name in their instance name.",
    "Tolerance: the macros' 75 mW barely depend on the data, so the difference to sign-off rests on the",
    "24 mW of logic, whose activity moves by a few percent with the random start state and the window of",
    "the run. 2% of the total is about 8% of that part.",
]


def fail(message):
    print(f"power-report: FAIL, {message}")
    sys.exit(1)


def read_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_instance_power(path):
    """Internal, switching and leakage power in W of each instance of a report_power JSON."""
    # The timer escapes the brackets of instance names, which JSON does not allow
    try:
        text = re.sub(r'\\([^"\\/bfnrtu])', r"\1", open(path).read())
        record = json.loads(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    entries = record.get("instances", record) if isinstance(record, dict) else record
    if not isinstance(entries, list) or not entries:
        fail(f"no instances in {path}")
    power = {}
    for entry in entries:
        try:
            values = tuple(float(entry[key]) for key in ("internal", "switching", "leakage"))
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed entry {entry} in {path}")
        if any(math.isnan(value) for value in values):
            fail(f"{entry['name']} has no figure in {path}")
        power[entry["name"]] = values
    return power


def read_table(path, columns):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def named_unit(name):
    if not name.startswith("u_") or "." not in name:
        return None
    for prefix in SUB_UNITS:
        if name.startswith(prefix):
            second = name[len(prefix):].split(".")[0]
            if second.startswith("u_") and "." in name[len(prefix):]:
                return prefix + second
            return prefix.rstrip(".")
    return name.split(".")[0]


def assign_units(classes, nets):
    """Unit of every cell, by hierarchy where the name has one and by connectivity where not."""
    unit = {}
    for name, (master, kind) in classes.items():
        if kind == "clock":
            continue
        if name.startswith("spare_"):
            unit[name] = "spare cells"
        elif named_unit(name):
            unit[name] = named_unit(name)
    named = len(unit)

    # Let no macro vote, because the logic that feeds its pins belongs to the unit that reads or
    # writes it
    voters = [name for name in unit if classes[name][1] != "macro"]

    # Collect drivers and the cells that each net feeds, leaving out scan and clock pins
    fed = defaultdict(list)
    all_loads = defaultdict(list)
    net_cells = {}
    for net, driver_pins, load_pins in nets:
        loads = [pin.rsplit("/", 1) for pin in load_pins.split()]
        cells = [cell for cell, pin in loads if pin not in SKIPPED_PINS and cell in classes]
        driver = [pin.rsplit("/", 1)[0] for pin in driver_pins.split()]
        if len(driver) == 1 and driver[0] in classes:
            all_loads[driver[0]] += loads
            for cell in cells:
                fed[driver[0]].append(cell)
        members = cells + [cell for cell in driver if cell in classes]
        if 1 < len(members) <= FANOUT_LIMIT:
            net_cells[net] = members

    def spread(frontier, neighbours):
        layers = 0
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in neighbours(cell):
                    if other not in unit and classes[other][1] != "clock":
                        votes[other][unit[cell]] += 1
            for cell, count in votes.items():
                unit[cell] = min(count, key=lambda name: (-count[name], name))
            frontier = list(votes)
            layers += 1 if frontier else 0
        return layers

    # Give each driver the majority unit of the cells that it feeds, a layer at a time, so that
    # logic goes with the registers that it computes, then join what is left through narrow nets
    feeders = defaultdict(list)
    for driver, cells in fed.items():
        for cell in cells:
            feeders[cell].append(driver)
    backward = spread(voters, lambda cell: feeders.get(cell, ()))
    cell_nets = defaultdict(list)
    for net, members in net_cells.items():
        for cell in members:
            cell_nets[cell].append(net)
    voters = [name for name in unit if classes[name][1] != "macro"]
    either = spread(voters, lambda cell: [other for net in cell_nets.get(cell, ()) for other in net_cells[net]])
    # Name what is left by the pins that it feeds, in functional mode mostly the scan enable tree
    # and the hold buffers of the scan chains
    left = {name for name, (master, kind) in classes.items() if kind != "clock" and name not in unit}
    for name in left:
        scan = all(pin in ("SI", "SE") or cell in left for cell, pin in all_loads.get(name, []))
        unit[name] = "scan enable and scan path" if scan and all_loads.get(name) else "unassigned"
    return unit, {"named": named, "joined": len(unit) - named - len(left), "layers_backward": backward,
                  "layers_either": either, "left": len(left)}


def register_name(instance):
    """The RTL register of a routed flop, from its instance name such as u_cu_loader.fields[0][3]$_DFFE_PP_."""
    return re.sub(r"\[.*$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", instance))


def sum_power(names, power):
    total = [0.0, 0.0, 0.0]
    for name in names:
        for index, value in enumerate(power[name]):
            total[index] += value
    return total


def row(label, values, width=44):
    text = f"{label:<{width}}"
    for value in values:
        if value is None:
            text += f"{'':>11}"
        elif isinstance(value, str):
            text += f"{value:>11}"
        elif isinstance(value, int):
            text += f"{value:>11,}"
        else:
            text += f"{value:>11.3f}"
    return text


def milliwatts(values):
    return [value * MILLIWATT for value in values]


def main():
    parser = argparse.ArgumentParser(description="group the power of a routed level by group, unit and macro pin")
    parser.add_argument("power_dir", help="folder of power.tcl's reports")
    parser.add_argument("counts", help="load_counts.json of load_count.py")
    parser.add_argument("limits", help="the level's limits file, for the fixed macro estimates")
    parser.add_argument("--level", required=True)
    parser.add_argument("--period-ns", type=float, default=0.833)
    parser.add_argument("--reference-mw", type=float, help="sign-off's power figure of the level")
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--top", type=int, default=30, help="register groups listed")
    parser.add_argument("--minimum-flops", type=int, default=32)
    arguments = parser.parse_args()
    folder = arguments.power_dir
    period = arguments.period_ns * 1e-9

    # Read the power run
    power = read_instance_power(f"{folder}/instance_power.json")
    clock_pin_power = read_instance_power(f"{folder}/clock_pin_power.json")
    classes = {name: (master, kind) for name, master, kind in read_table(f"{folder}/instance_class.tsv", 3)}
    nets = read_table(f"{folder}/nets.tsv", 3)
    pins = read_table(f"{folder}/macro_pins.tsv", 2)
    if set(power) != set(classes):
        fail(f"the power report names {len(power)} instances and the classes {len(classes)}")
    counts = read_json(arguments.counts)
    limits = tomllib.load(open(arguments.limits, "rb"))
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        fail(f"no [power] macro_mw in {arguments.limits}")

    # Read the annotation summary, and demand that the workload reached nearly every pin
    annotation = {}
    for line in open(f"{folder}/annotation.txt"):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            annotation[fields[0]] = int(fields[1])
    if "saif" not in annotation or "unannotated" not in annotation:
        fail(f"no annotation summary in {folder}/annotation.txt")
    annotated_share = annotation["saif"] / (annotation["saif"] + annotation["unannotated"])

    # Cross-check the instance sum with the timer's own total, which it adds up in single precision
    design = read_json(f"{folder}/design_power.json")
    design_total = None
    for key in ("total", "Total"):
        if isinstance(design, dict) and key in design:
            entry = design[key]
            design_total = float(entry["total"]) if isinstance(entry, dict) else float(entry)
    if design_total is None:
        fail(f"no total in {folder}/design_power.json")
    liberty_total = sum(sum(values) for values in power.values())
    if abs(liberty_total - design_total) > 1e-4 * design_total:
        fail(f"instances add up to {liberty_total * MILLIWATT:.4f} mW, the design total is {design_total * MILLIWATT:.4f} mW")

    # Sum the groups
    by_kind = defaultdict(list)
    for name, (master, kind) in classes.items():
        by_kind[kind].append(name)
    for kind in ("macro", "register", "clock", "combinational"):
        if not by_kind[kind]:
            fail(f"no {kind} instances")
    macro_liberty = sum_power(by_kind["macro"], power)
    fixed = {name: estimates.get(classes[name][0]) for name in by_kind["macro"]}
    if None in fixed.values():
        fail(f"no fixed estimate for {sorted({classes[name][0] for name, value in fixed.items() if value is None})}")
    fixed_total = sum(fixed.values()) / MILLIWATT
    clock_parts = defaultdict(list)
    for name in by_kind["clock"]:
        master = classes[name][0]
        if master.startswith("ICG"):
            clock_parts["clock gates"].append(name)
        elif master.startswith("HB"):
            clock_parts["delay cells on clock nets"].append(name)
        else:
            clock_parts["buffers and inverters"].append(name)
    register_total = sum_power(by_kind["register"], power)
    register_clock = sum(clock_pin_power[name][0] for name in by_kind["register"])
    total = liberty_total + fixed_total
    groups = [
        ("macros, kit model", macro_liberty, len(by_kind["macro"])),
        ("macros, fixed estimates", [0.0, 0.0, 0.0], None),
        ("clock network", sum_power(by_kind["clock"], power), len(by_kind["clock"])),
        ("registers", register_total, len(by_kind["register"])),
        ("combinational", sum_power(by_kind["combinational"], power), len(by_kind["combinational"])),
    ]
    group_records = []
    for label, values, cells in groups:
        group_records.append({"group": label, "cells": cells, "internal_mw": values[0] * MILLIWATT,
                              "switching_mw": values[1] * MILLIWATT, "leakage_mw": values[2] * MILLIWATT,
                              "total_mw": sum(values) * MILLIWATT})
    group_records[1].update({"internal_mw": None, "switching_mw": None, "leakage_mw": None,
                             "total_mw": fixed_total * MILLIWATT})
    clock_records = [{"part": part, "cells": len(names), "internal_mw": value[0] * MILLIWATT,
                      "switching_mw": value[1] * MILLIWATT, "leakage_mw": value[2] * MILLIWATT}
                     for part, names in sorted(clock_parts.items()) for value in [sum_power(names, power)]]

    # Sum the units, macros and special groups last
    unit, unit_method = assign_units(classes, nets)
    unit_cells = defaultdict(list)
    for name, label in unit.items():
        unit_cells[label].append(name)

    def unit_order(label):
        names = unit_cells[label]
        if any(classes[name][1] == "macro" for name in names):
            return (1, 0.0, label)
        if not label.startswith("u_"):
            return (2, 0.0, label)
        return (0, -sum(sum(power[name]) for name in names), label)

    unit_records = []
    for label in sorted(unit_cells, key=unit_order):
        names = unit_cells[label]
        values = sum_power(names, power)
        estimate = sum(fixed.get(name, 0.0) for name in names) / MILLIWATT
        unit_records.append({"unit": label, "cells": len(names),
                             "registers": sum(1 for name in names if classes[name][1] == "register"),
                             "internal_mw": values[0] * MILLIWATT, "switching_mw": values[1] * MILLIWATT,
                             "leakage_mw": values[2] * MILLIWATT, "fixed_mw": estimate * MILLIWATT,
                             "total_mw": (sum(values) + estimate) * MILLIWATT})
    clock_values = sum_power(by_kind["clock"], power)
    unit_records.append({"unit": "clock network", "cells": len(by_kind["clock"]), "registers": 0,
                         "internal_mw": clock_values[0] * MILLIWATT, "switching_mw": clock_values[1] * MILLIWATT,
                         "leakage_mw": clock_values[2] * MILLIWATT, "fixed_mw": 0.0,
                         "total_mw": sum(clock_values) * MILLIWATT})

    # Take each macro clock pin's activity as the power run has it, and share each macro's
    # clock-pin internal power among its clock pins by their activity
    accesses = {}
    for macro in counts["macros"]:
        accesses[(macro["instance"], macro["pin"])] = macro
    pin_records = []
    activity = {}
    for pin_name, value in pins:
        fields = value.split()
        if len(fields) != 3:
            fail(f"unparsed activity '{value}' of {pin_name}")
        instance, pin = pin_name.rsplit("/", 1)
        activity[(instance, pin)] = (float(fields[0]), float(fields[1]), fields[2])
    for instance in sorted(by_kind["macro"]):
        own = [(key, value) for key, value in activity.items() if key[0] == instance]
        if not own:
            fail(f"no clock pin of {instance} in {folder}/macro_pins.tsv")
        density_sum = sum(value[0] for key, value in own)
        for (name, pin), (density, duty, origin) in sorted(own):
            access = accesses.get((instance, pin))
            if access is None:
                fail(f"no access count for {instance}/{pin}")
            reads = access.get("reads", 0)
            writes = access.get("writes", 0)
            share = density / density_sum if density_sum else 0.0
            pin_records.append({
                "instance": instance, "pin": pin, "cell": classes[instance][0], "origin": origin,
                "toggles_per_cycle": density * period, "pulse_share": density * period / 2.0, "duty": duty,
                "internal_mw": clock_pin_power[instance][0] * share * MILLIWATT,
                "reads": reads, "writes": writes, "cycles": access["cycles"],
                "read_share": reads / access["cycles"], "write_share": writes / access["cycles"],
                "access_share": (reads + writes) / access["cycles"]})

    # Join each routed flop to the group of the register that it holds
    groups_by_register = defaultdict(list)
    for group in counts["groups"]:
        groups_by_register[group["register"]].append(group)
    flops = defaultdict(list)
    unmatched = []
    for name in by_kind["register"]:
        register = register_name(name)
        if register in groups_by_register:
            flops[register].append(name)
        else:
            unmatched.append(name)
    gate_names = clock_parts["clock gates"]
    gate_cost = (sum(power[name][0] + power[name][2] for name in gate_names) / len(gate_names)) if gate_names else None
    register_records = []
    for register, members in groups_by_register.items():
        names = flops.get(register, [])
        bits = sum(group["rtl_bits"] for group in members)
        for group in members:
            # A register split between an enabled part and a part without one shares its
            # routed flops in proportion to its RTL bits
            weight = group["rtl_bits"] / bits if bits else 0.0
            values = [value * weight for value in sum_power(names, power)]
            clock_internal = sum(clock_pin_power[name][0] for name in names) * weight
            holding = 1.0 - group["load_share"]
            record = {key: group[key] for key in ("register", "clock_net", "domain", "enabled", "rtl_bits",
                                                  "conditions", "loads", "cycles", "load_share")}
            record.update({"flops": round(len(names) * weight),
                           "holding_share": holding, "power_mw": sum(values) * MILLIWATT,
                           "clock_pin_mw": clock_internal * MILLIWATT,
                           "gate_saving_mw": (clock_internal * holding - gate_cost) * MILLIWATT
                           if gate_cost is not None else None})
            record["flops_holding"] = record["flops"] * holding
            register_records.append(record)
    candidates = [record for record in register_records
                  if record["enabled"] and record["flops"] >= arguments.minimum_flops]
    candidates.sort(key=lambda record: -record["flops_holding"])
    gated = [record for record in register_records
             if not record["enabled"] and record["clock_net"] not in ("clk", "reg_clk")
             and record["flops"] >= arguments.minimum_flops]
    gated.sort(key=lambda record: -record["flops"])

    # Compare the total with sign-off's figure
    agreement = None
    if arguments.reference_mw is not None:
        difference = total * MILLIWATT - arguments.reference_mw
        agreement = {"reference_mw": arguments.reference_mw, "difference_mw": difference,
                     "difference_pct": 100.0 * difference / arguments.reference_mw,
                     "tolerance_pct": arguments.tolerance_pct,
                     "agrees": abs(difference) <= arguments.tolerance_pct / 100.0 * arguments.reference_mw}

    result = {
        "generator": "power/power_report.py",
        "level": arguments.level,
        "period_ns": arguments.period_ns,
        "total_mw": total * MILLIWATT,
        "liberty_mw": liberty_total * MILLIWATT,
        "fixed_macro_mw": fixed_total * MILLIWATT,
        "leakage_mw": sum(values[2] for values in power.values()) * MILLIWATT,
        "agreement": agreement,
        "annotation": {"saif_pins": annotation["saif"], "unannotated_pins": annotation["unannotated"],
                       "annotated_share": annotated_share},
        "groups": group_records,
        "clock_network": clock_records,
        "register_clock_pin_mw": register_clock * MILLIWATT,
        "units": unit_records,
        "unit_method": unit_method,
        "macro_pins": pin_records,
        "clock_gate_cost_mw": gate_cost * MILLIWATT if gate_cost is not None else None,
        "register_groups": register_records,
        "top_register_groups": [record["register"] for record in candidates[:arguments.top]],
        "unmatched_flops": len(unmatched),
        "cycles": counts["cycles"],
    }
    with open(f"{folder}/power_report.json", "w") as handle:
        json.dump(result, handle, indent=1)

    # Write the plain-text tables
    lines = [f"Power of {arguments.level} at TT on the workload, {arguments.period_ns} ns clock",
             "generated by power/power_report.py", ""]
    lines.append("By group (mW)")
    lines.append(row("group", ["cells", "internal", "switching", "leakage", "total"]))
    for record in group_records:
        lines.append(row(record["group"], [record["cells"], record["internal_mw"], record["switching_mw"],
                                           record["leakage_mw"], record["total_mw"]]))
        if record["group"] == "clock network":
            for part in clock_records:
                lines.append(row("  " + part["part"], [part["cells"], part["internal_mw"], part["switching_mw"],
                                                       part["leakage_mw"], None]))
        if record["group"] == "registers":
            lines.append(row("  clock pins, internal", [None, register_clock * MILLIWATT, None, None, None]))
            lines.append(row("  data and outputs, internal",
                             [None, record["internal_mw"] - register_clock * MILLIWATT, None, None, None]))
    lines.append(row("total", [len(classes), liberty_total * MILLIWATT - result["leakage_mw"] -
                               sum(values[1] for values in power.values()) * MILLIWATT,
                               sum(values[1] for values in power.values()) * MILLIWATT,
                               result["leakage_mw"], total * MILLIWATT]))
    if agreement:
        lines.append(f"sign-off figure {agreement['reference_mw']:.1f} mW, difference "
                     f"{agreement['difference_mw']:+.2f} mW ({agreement['difference_pct']:+.2f}%), "
                     f"tolerance {agreement['tolerance_pct']:.1f}%: "
                     f"{'agrees' if agreement['agrees'] else 'DIFFERS'}")
    lines.append(f"activity: {annotation['saif']} pins from the workload, {annotation['unannotated']} not annotated "
                 f"({100 * annotated_share:.2f}% annotated)")
    lines.append("")

    lines.append("By unit (mW; clock-network cells under clock network)")
    lines.append(row("unit", ["cells", "registers", "internal", "switching", "leakage", "fixed", "total"]))
    for record in unit_records:
        lines.append(row(record["unit"], [record["cells"], record["registers"], record["internal_mw"],
                                          record["switching_mw"], record["leakage_mw"],
                                          record["fixed_mw"] or None, record["total_mw"]]))
    lines.append(f"units: {unit_method['named']} cells by name, {unit_method['joined']} by connectivity, "
                 f"{unit_method['left']} by the pins that they feed")
    lines.append("")

    lines.append("Macro clock pins (activity of the power run, accesses counted on the RTL)")
    lines.append(row("pin", ["toggles/cyc", "pulses", "internal", "reads", "writes", "accessed"], 32))
    for record in pin_records:
        lines.append(row(f"{record['instance']}/{record['pin']}",
                         [record["toggles_per_cycle"], f"{100 * record['pulse_share']:.2f}%", record["internal_mw"],
                          f"{100 * record['read_share']:.2f}%", f"{100 * record['write_share']:.2f}%",
                          f"{100 * record['access_share']:.2f}%"], 32))
    lines.append(f"pulses: share of clk cycles in which the pin pulses; accessed: share of clk cycles with the "
                 f"enable high, of {counts['cycles']['clk']} cycles")
    lines.append("")

    lines.append(f"Register groups with a load enable and at least {arguments.minimum_flops} flops, "
                 f"by flops times holding share (top {arguments.top})")
    lines.append(row("register", ["clock", "flops", "loads", "holding", "power", "clock pins", "gate saves"], 46))
    for record in candidates[:arguments.top]:
        clock = record["domain"] + ("+" if record["clock_net"] != record["domain"] else "")
        lines.append(row(record["register"], [clock, record["flops"], f"{100 * record['load_share']:.2f}%",
                                              f"{100 * record['holding_share']:.2f}%", record["power_mw"],
                                              record["clock_pin_mw"], record["gate_saving_mw"]], 46))
    if gate_cost is not None:
        lines.append(f"gate saves: clock-pin power times holding share, less {gate_cost * MILLIWATT:.4f} mW, the mean "
                     f"internal and leakage power of the {len(gate_names)} clock gates in the layout")
    lines.append("clock: the group's clock, + where a unit clock gate already drives it; loads and holding: shares "
                 "of that clock's cycles; power: the routed flops' power, in mW like the last two columns")
    lines.append(f"{len(candidates)} groups qualify; {len(unmatched)} routed flops (spares and renamed ones) "
                 f"match no RTL register")
    lines.append("")
    lines.append("Register groups already behind a unit clock gate, without an enable of their own")
    lines.append(row("register", ["flops", "loads", "clock net"], 46))
    for record in gated:
        lines.append(row(record["register"], [record["flops"], f"{100 * record['load_share']:.2f}%", ""], 46)
                     + "  " + record["clock_net"])
    lines += ["", "Notes", *NOTES]
    text = "\n".join(lines) + "\n"
    with open(f"{folder}/power_report.txt", "w") as handle:
        handle.write(text)
    print(text)

    if annotated_share < 0.95:
        fail(f"only {100 * annotated_share:.1f}% of the pins have workload activity")
    if agreement and not agreement["agrees"]:
        fail(f"the total {total * MILLIWATT:.2f} mW is {agreement['difference_pct']:+.2f}% from sign-off's "
             f"{agreement['reference_mw']} mW")
    print(f"power-report: PASS, {total * MILLIWATT:.2f} mW, report in {folder}/power_report.txt")


if __name__ == "__main__":
    main()

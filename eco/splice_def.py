#!/usr/bin/env python3
# Release 1.1: splice the routed patch nets into the edited DEF

import argparse
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(r"^%s\s+\d+\s*;" % name, line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END %s" % name))
    return start, end


def net_entries(lines, start, end):
    # Each entry runs from its "- name" line to the line that ends with ";"
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def via_names(lines):
    if not any(re.match(r"^VIAS\s+\d+", line) for line in lines):
        return [], {}
    start, end = sections(lines, "VIAS")
    names = []
    bodies = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if match:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            names.append(match.group(1))
            bodies[match.group(1)] = lines[first:index + 1]
        index += 1
    return names, bodies


def main():
    parser = argparse.ArgumentParser(description="copy the routed nets of a scratch DEF into a DEF")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    wanted = [name.strip() for name in open(args.nets) if name.strip()]
    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    print("splice: %d nets, %d lines edited, %d lines routed" % (len(wanted), len(edited), len(routed)))

    # Take each patch net's entry, its pins and its new wires, from the scratch DEF
    routed_start, routed_end = sections(routed, "NETS")
    routed_entries = net_entries(routed, routed_start, routed_end)
    edited_start, edited_end = sections(edited, "NETS")
    edited_entries = net_entries(edited, edited_start, edited_end)
    replacements = {}
    for name in wanted:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in routed_entries else escaped
        if key not in routed_entries or key not in edited_entries:
            sys.exit("splice: FAIL, net %s is missing from a DEF" % name)
        first, last = routed_entries[key]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            sys.exit("splice: FAIL, net %s has no route in the scratch DEF" % name)
        old_first, old_last = edited_entries[key]
        if any("ROUTED" in line for line in edited[old_first:old_last]):
            sys.exit("splice: FAIL, net %s still has wires in the edited DEF" % name)
        pins_old = re.findall(r"\(\s*(\S+\s+\S+)\s*\)", " ".join(edited[old_first:old_last]).split("+")[0])
        pins_new = re.findall(r"\(\s*(\S+\s+\S+)\s*\)", " ".join(entry).split("+")[0])
        if sorted(pins_old) != sorted(pins_new):
            sys.exit("splice: FAIL, net %s has other pins in the scratch DEF" % name)
        replacements[old_first] = (old_last, entry)

    # Add the vias that the router made for the patch
    edited_vias, _ = via_names(edited)
    routed_vias, routed_bodies = via_names(routed)
    new_vias = [name for name in routed_vias if name not in edited_vias]
    used = set()
    for first, (last, entry) in replacements.items():
        for line in entry:
            used.update(re.findall(r"\)\s+(\S+)", line))
    needed = [name for name in new_vias if name in used]
    print("splice: %d vias made by the router, %d of them used by the patch" % (len(new_vias), len(needed)))

    output = []
    index = 0
    via_start = via_end = None
    if needed:
        via_start, via_end = sections(edited, "VIAS")
    while index < len(edited):
        if index in replacements:
            last, entry = replacements[index]
            output.extend(entry)
            index = last
            continue
        line = edited[index]
        if via_start is not None and index == via_start:
            count = int(re.match(r"^VIAS\s+(\d+)", line).group(1))
            output.append("VIAS %d ;" % (count + len(needed)))
            index += 1
            continue
        if via_end is not None and index == via_end:
            for name in needed:
                output.extend(routed_bodies[name])
        output.append(line)
        index += 1

    # List the supply pins last, where the released database holds them, so that the abstract
    # written from the new database keeps the pin order of 1.0
    pins_start, pins_end = sections(output, "PINS")
    entries = []
    index = pins_start + 1
    while index < pins_end:
        first = index
        while not output[index].rstrip().endswith(";"):
            index += 1
        index += 1
        while index < pins_end and not re.match(r"^\s*-\s", output[index]):
            index += 1
        entries.append(output[first:index])
    supplies = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", entry[0])]
    signals = [entry for entry in entries if entry not in supplies]
    output[pins_start + 1:pins_end] = [line for entry in signals + supplies for line in entry]
    print("splice: %d supply pins listed after %d signal pins" % (len(supplies), len(signals)))

    with open(args.output, "w") as file:
        file.write("\n".join(output))
    print("splice: wrote %s with %d nets routed by the patch" % (args.output, len(replacements)))


if __name__ == "__main__":
    main()

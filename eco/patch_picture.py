#!/usr/bin/env python3
# Release 1.1: picture of the patch on the layout

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_picture import read_lef, section  # noqa: E402

WIRE_COLOURS = {"M1": 0x7f7f7f, "M2": 0x2ca02c, "M3": 0xff7f0e, "M4": 0x9467bd, "M5": 0x17becf}
WIRE_WIDTH = 0.12


def routes(statement, scale):
    # Wire segments and via points of one net's routing, by layer
    segments = []
    vias = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", part)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) < 2:
                    continue
                x = last[0] if values[0] == "*" else int(values[0]) / scale
                y = last[1] if values[1] == "*" else int(values[1]) / scale
                if last is not None and (x, y) != last:
                    segments.append((layer, last, (x, y)))
                last = (x, y)
            elif token in ("RECT", "VIRTUAL", "MASK") or token.startswith("+"):
                break
            elif last is not None:
                vias.append(last)
    return segments, vias


def main():
    parser = argparse.ArgumentParser(description="draw the nets and spare cells of the patch")
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("spares")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    text = open(arguments.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
    used = {line.split()[0] for line in open(arguments.spares) if line.strip()}

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if len(words) > 2 and words[0] == "-" and place:
            width, height = macros.get(words[2], (0, 0, "", set()))[:2]
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            components[words[1]] = (words[2], db.DBox(x, y, x + width, y + height))

    joined = set()
    segments = []
    vias = []
    for statement in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in wanted:
            continue
        connections = statement.split("+", 1)[0]
        joined.update(instance for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
        net_segments, net_vias = routes(statement, scale)
        segments += net_segments
        vias += net_vias
    if not segments:
        sys.exit("patch_picture: FAIL, no wire of the patch found")

    frame = db.DBox()
    for _, start, end in segments:
        frame += db.DBox(db.DPoint(*start), db.DPoint(*end))
    frame = frame.enlarged(4, 4)

    layout = db.Layout()
    layout.dbu = 1 / scale
    top = layout.create_cell("patch")
    cells = layout.layer(1, 0)
    logic = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    markers = layout.layer(4, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(WIRE_COLOURS)}
    via_layer = layout.layer(20, 0)

    for name, (master, box) in components.items():
        if not box.overlaps(frame) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if name in used:
            top.shapes(spares).insert(box)
            top.shapes(markers).insert(box.enlarged(0.9, 0.9))
        elif name in joined:
            top.shapes(logic).insert(box)
        else:
            top.shapes(cells).insert(box)
    for layer, start, end in segments:
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH, WIRE_WIDTH / 2, WIRE_WIDTH / 2)
        top.shapes(wire_layers.get(layer, via_layer)).insert(path)
    for x, y in vias:
        top.shapes(via_layer).insert(db.DBox(x - 0.08, y - 0.08, x + 0.08, y + 0.08))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(cells, 0xdddddd, 0xc8c8c8, 0), (logic, 0x6baed6, 0x1f5fd4, 0), (spares, 0xd62728, 0x8b0000, 0)]
    styles += [(layer, WIRE_COLOURS[name], WIRE_COLOURS[name], 0) for name, layer in wire_layers.items()]
    styles += [(via_layer, 0x000000, 0x000000, 0), (markers, 0xd62728, 0xd62728, 1)]
    for layer, fill, frame_colour, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, frame, False)
    print(f"patch_picture: {len(segments)} wire segments and {len(vias)} vias of {len(wanted)} nets, "
          f"{len(used)} spares, frame {frame.width():.1f} x {frame.height():.1f} um, wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

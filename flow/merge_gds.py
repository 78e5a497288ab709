#!/usr/bin/env python3
# Awka-AME GDS merge

import os
import re
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"gds: setting {name} is missing; run this step through 'make gds'")
    return value


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    def_path, gds_path = sys.argv[1:3]
    lefs = [setting("TECH_LEF"), setting("SC_LEF"), *setting("ADDITIONAL_LEFS").split()]
    allow_empty = re.compile(setting("GDS_ALLOW_EMPTY"))

    # Read the DEF with the flow's layer map. The LEF paths are made absolute, because the
    # technology file counts them from the DEF's folder and the vias would be lost.
    technology = db.Technology()
    technology.load(setting("KLAYOUT_TECH_FILE"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

    # Read the cells' own layouts
    library = db.Layout()
    for path in setting("GDS_FILES").split():
        library.read(path)
    print(f"gds: read {library.cells()} cell layouts")

    # Put each cell's layout in place of its LEF outline, and leave the memories empty
    macros = lef_macros(lefs)
    merged = 0
    empty = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if not allow_empty.fullmatch(cell.name):
                sys.exit(f"gds: cell {cell.name} has no layout and may not stay empty")
            cell.clear()
            empty.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    print(f"gds: merged {merged} cell layouts, left {len(empty)} empty: {' '.join(sorted(empty))}")

    layout.write(gds_path)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()

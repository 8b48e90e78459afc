#!/usr/bin/env python3
"""GDS of the final layout: the DEF streamed with the kit's layer map, the cells' own layouts merged in."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="fake", help="start of the names of cells that have no layout")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # DEF with the kit's layer map
    # The technology file names its LEF files relative to a folder of its own, so
    # the LEF files are given here with full paths.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    abstracts = {cell.name for cell in layout.each_cell() if cell.name != arguments.top}

    # Cell layouts
    # A cell in a GDS file replaces the abstract that the LEF gave it. Cells of the
    # files that the design does not use are dropped again.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, merge)
    top = layout.cell(arguments.top)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    with_layout = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        with_layout |= {cell.name for cell in library.each_cell()}
    missing = sorted(name for name in abstracts if name not in with_layout and not name.startswith(arguments.allow_empty)
                     and layout.cell(name) is not None and not layout.cell(name).is_top())
    missing = [name for name in missing if not name.startswith("VIA") and "_VIA" not in name]
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    layout.write(arguments.output)
    print(f"gds: {arguments.output}, {len(list(layout.each_cell()))} cells, "
          f"{len([name for name in abstracts if name.startswith(arguments.allow_empty)])} macros as abstracts")
    return 0


if __name__ == "__main__":
    sys.exit(main())

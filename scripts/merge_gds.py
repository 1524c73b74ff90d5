#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks"""

import argparse
import re
import sys

import klayout.db as db


def reader_options(technology_file, lefs):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


# DEF orientations as KLayout transformations about the cell's origin
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def block_places(def_file, master):
    """Lower-left corner (DEF units) and orientation of each instance of a master."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    places = re.findall(r"-\s+\S+\s+" + re.escape(master) +
                        r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    return units, [(int(x), int(y), orientation) for x, y, orientation in places]


def cells_under(layout, top):
    found = set()
    for index in top.called_cells():
        found.add(layout.cell(index))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--design", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS of a hardened block placed in the DEF")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="NAME=LEF of a hardened block, whose SIZE is its outline")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may have no layout (black boxes)")
    args = parser.parse_args()
    args.block_lef = dict(entry.split("=", 1) for entry in args.block_lef)

    # Read the DEF with the platform's layer map
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, reader_options(args.tech, args.lef))
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.design}")

    # Empty every cell that the LEFs drew, keeping the vias that the DEF defines
    masters = [cell for cell in cells_under(layout, top) if not cell.name.upper().startswith("VIA")]
    for cell in masters:
        cell.clear()
    print(f"merge_gds: {len(masters)} masters to fill from GDS")

    # Fill the standard cells from their libraries
    for path in args.cells:
        print(f"merge_gds: reading cells from {path}")
        layout.read(path)

    # Put each block in its place; its cells that the top has already stay as they are
    for entry in args.block:
        name, path = entry.split("=", 1)
        placeholder = layout.cell(name)
        if placeholder is None:
            sys.exit(f"merge_gds: the DEF places no block {name}")
        placeholder.name = name + "__lef"
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        print(f"merge_gds: reading block {name} from {path}")
        layout.read(path, options)
        block = layout.cell(name)
        if block is None or block.is_empty():
            sys.exit(f"merge_gds: {path} holds no layout of {name}")
        # Place each copy by its outline, so that its lower-left corner is the
        # DEF's in every orientation. The DEF reader puts a mirrored block's
        # origin at that corner, which moves it a whole width to the west.
        if name not in args.block_lef:
            sys.exit(f"merge_gds: no --block-lef gives the outline of {name}")
        units, places = block_places(args.def_file, name)
        width = round(float(re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                      open(args.block_lef[name]).read()).group(1)) / layout.dbu)
        height = round(float(re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                       open(args.block_lef[name]).read()).group(2)) / layout.dbu)
        copies = [instance for instance in top.each_inst() if instance.cell_index == placeholder.cell_index()]
        if len(copies) != len(places):
            sys.exit(f"merge_gds: the DEF places {len(places)} copies of {name}, the layout holds {len(copies)}")
        for instance, (x, y, orientation) in zip(sorted(copies, key=lambda i: (i.trans.disp.x, i.trans.disp.y)),
                                                 sorted(places)):
            if orientation not in ORIENTATIONS:
                sys.exit(f"merge_gds: cannot read the orientation {orientation} of a copy of {name}")
            rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
            outline = rotation * db.Box(0, 0, width, height)
            corner = db.Point(round(x / units / layout.dbu), round(y / units / layout.dbu))
            instance.cell_index = block.cell_index()
            instance.trans = db.Trans(ORIENTATIONS[orientation], corner.x - outline.left, corner.y - outline.bottom)
            print(f"merge_gds: {name} at {x / units:.3f} {y / units:.3f} um, {orientation}")
        placeholder.delete()

    # Keep the design's own tree only
    while True:
        others = [cell for cell in layout.top_cells() if cell.name != args.design]
        if not others:
            break
        for cell in others:
            cell.prune_cell()

    # Stop on any cell left without a layout, but the black boxes
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in cells_under(layout, top)
                   if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)))
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

    layout.write(args.gds_file)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: wrote {args.gds_file}: {instances} instances in {args.design}, "
          f"{len(cells_under(layout, top))} cells below it")


if __name__ == "__main__":
    main()

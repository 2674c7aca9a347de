# ===========================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# ===========================================================================
"""Usage: gds_merge.py --def D --lyt T --out G --top NAME --lef L ... --gds C ... [--allow-empty RE]

The DEF is read with its LEFs and no LEF geometry of its own for the cells;
each cell then takes its layout from the cell GDS files. A cell that finds no
layout fails the merge unless its name matches --allow-empty (macros that the
kit ships without a layout).
"""

import argparse
import re
import sys

import klayout.db as db


def lefdef_layer_map(lyt_path):
    text = open(lyt_path).read()
    section = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if not section:
        sys.exit(f"gds_merge: no LEF/DEF section in {lyt_path}")
    found = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", section.group(1), re.S)
    if not found or not found.group(1).strip():
        sys.exit(f"gds_merge: no LEF/DEF layer map in {lyt_path}")
    layer_map = db.LayerMap()
    for index, entry in enumerate(re.findall(r"'([^']*)'", found.group(1))):
        layer_map.map(entry, index)
    return layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # The design takes the database unit of the cell layouts. Read in later
    # with another unit, they would change the unit under the DEF's
    # coordinates and shrink the design.
    units = set()
    for gds in args.gds:
        probe = db.Layout()
        probe.read(gds)
        units.add(round(probe.dbu, 9))
    if len(units) > 1:
        sys.exit(f"gds_merge: the cell layouts differ in database unit: {sorted(units)}")

    # Routed design, cells as empty placeholders
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    if units:
        config.dbu = units.pop()
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.layer_map = lefdef_layer_map(args.lyt)
    config.create_other_layers = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = config.dbu
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF holds no cell {args.top}")

    # Cell layouts, filling the placeholders of the same name. A cell that
    # comes again in a later file (a partition's own cells) keeps its first
    # layout.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, cell_options)

    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.is_ghost_cell():
            if allow and allow.fullmatch(name):
                continue
            empty.append(name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    # Only the design's own tree goes out
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: {args.out} with {len(used)} cells below {args.top}")


if __name__ == "__main__":
    main()

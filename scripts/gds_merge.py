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


def lef_sizes(lef_files, names):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in names and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def fix_blocks(layout, top, def_file, lef_files, names):
    if not names:
        return
    sizes = lef_sizes(lef_files, names)
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit(f"gds_merge: no LEF outline for {' '.join(missing)}")
    units = 1000.0
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = pattern.match(line)
        if found and found.group(2) in names:
            placed[(found.group(2), float(found.group(3)) / units, float(found.group(4)) / units)] = found.group(5)
    # DEF orientation: KLayout angle and mirror, and the outline's share of
    # the location shift (x, y)
    turns = {"N": (0.0, False, 0, 0), "FN": (180.0, True, 1, 0), "FS": (0.0, True, 0, 1), "S": (180.0, False, 1, 1)}
    # A copy is matched to the nearest free placement of the same
    # orientation: with the outline left out, a mirrored copy can land nearer
    # to another copy's place than to its own.
    fixed = 0
    free = dict(placed)
    for name in names:
        cell = layout.cell(name)
        width, height = sizes[name]
        for inst in list(top.each_inst()):
            if inst.cell_index != cell.cell_index():
                continue
            here = inst.dcplx_trans
            own = [k for k in free if k[0] == name]
            alike = [k for k in own if free[k] in turns and
                     abs(turns[free[k]][0] - here.angle) < 1e-6 and turns[free[k]][1] == here.is_mirror()]
            if not (alike or own):
                sys.exit(f"gds_merge: no placement left for a copy of {name}")
            key = min(alike or own, key=lambda k: abs(k[1] - here.disp.x) + abs(k[2] - here.disp.y))
            orient = free.pop(key)
            if orient not in turns:
                sys.exit(f"gds_merge: orientation {orient} of a {name} is not handled")
            angle, mirror, add_x, add_y = turns[orient]
            inst.dcplx_trans = db.DCplxTrans(1.0, angle, mirror, key[1] + add_x * width, key[2] + add_y * height)
            fixed += 1
    print(f"gds_merge: {fixed} block copies placed by their outline")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--block", action="append", default=[])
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

    # The DEF reader places a hardened block without its LEF outline, so a
    # mirrored or turned copy lands off its place. Each copy is set again
    # from its DEF location, orientation and outline.
    fix_blocks(layout, top, args.def_file, args.lef, args.block)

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

#!/usr/bin/env python3
# ===========================================================================
# handoff_lef.py : abstract with the monitor corners opened
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# GDS layers of the kit's metals and vias (LEF name: layer, datatype)
METALS = {f"M{index}": (number, 0) for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
VIAS = {f"V{index}": (number, 0) for index, number in
        zip(range(1, 9), (21, 25, 35, 45, 55, 65, 75, 85))}
CELL_PATTERN = re.compile(r"_ASAP7_75t_")


def die_size(lef_text, macro):
    found = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.S)
    if not found:
        sys.exit(f"handoff_lef: no SIZE of {macro}")
    return float(found.group(1)), float(found.group(2))


def corner_boxes(def_file, part_lef, corner_size, own_size):
    """Monitor corners in the level's coordinates, from its DEF."""
    if def_file is None:
        width, height = own_size
        return {"corner": (0.0, height - corner_size, corner_size, height)}
    text = Path(def_file).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    width, height = die_size(Path(part_lef).read_text(), "sce_part")
    boxes = {}
    for name, x, y, orient in re.findall(r"^\s+- (\S+) sce_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                                         text, re.M):
        x, y = int(x) / scale, int(y) / scale
        # The master's corner lies at its north-west.
        corner_x = x + width - corner_size if orient in ("FN", "S") else x
        corner_y = y if orient in ("FS", "S") else y + height - corner_size
        boxes[name] = (corner_x, corner_y, corner_x + corner_size, corner_y + corner_size)
    if len(boxes) != 4:
        sys.exit(f"handoff_lef: {len(boxes)} partitions in {def_file}, 4 expected")
    return boxes


def occupied(layout, top, box):
    """Per LEF layer, the merged shapes of the layout inside one box, and the cells that touch it."""
    unit = layout.dbu
    search = kdb.Box(round(box[0] / unit), round(box[1] / unit), round(box[2] / unit), round(box[3] / unit))
    found = {}
    for name, (number, datatype) in {**METALS, **VIAS}.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(index, search)) & kdb.Region(search)
        region.merge()
        if not region.is_empty():
            # A shape that is no rectangle is kept as its bounding box, which only widens the obstruction.
            bounds = [shape.bbox() for shape in region.each()]
            found[name] = [(edge.left * unit, edge.bottom * unit, edge.right * unit, edge.top * unit) for edge in bounds]
    cells = set()
    walker = top.begin_instances_rec_touching(search)
    while not walker.at_end():
        cell_name = layout.cell(walker.inst_cell().cell_index()).name
        if CELL_PATTERN.search(cell_name):
            cell_box = walker.inst_dtrans() * walker.inst_cell().dbbox()
            cell_box = walker.dtrans() * cell_box
            inner = kdb.DBox(*box).enlarged(-1e-3, -1e-3)
            if cell_box.overlaps(inner):
                cells.add(cell_name)
        walker.next()
    return found, sorted(cells)


def subtract(rect, hole):
    """Pieces of rect outside hole, all rectangles."""
    x1, y1, x2, y2 = rect
    h1, h2, h3, h4 = hole
    if h3 <= x1 or h1 >= x2 or h4 <= y1 or h2 >= y2:
        return [rect]
    h1, h2, h3, h4 = max(h1, x1), max(h2, y1), min(h3, x2), min(h4, y2)
    pieces = [(x1, y1, x2, h2), (x1, h4, x2, y2), (x1, h2, h1, h4), (h3, h2, x2, h4)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def rewrite_obs(lef_text, holes, kept):
    """Cut every hole out of every OBS rectangle, then add back what stays inside each hole."""
    head, found, tail = lef_text.partition("  OBS\n")
    if not found:
        sys.exit("handoff_lef: the abstract has no OBS section")
    body, end, rest = tail.partition("  END\n")
    layers = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        elif words:
            sys.exit(f"handoff_lef: unread OBS line: {line.strip()}")
    lines = []
    for layer, rects in layers.items():
        for hole in holes:
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        rects += kept.get(layer, [])
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in rects]
    return head + found + "\n".join(lines) + "\n" + end + rest


def main():
    parser = argparse.ArgumentParser(description="Open the monitor corners in a level's abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", help="the top's DEF, which places the partitions")
    parser.add_argument("--part-lef", help="the partition's abstract, for its size")
    parser.add_argument("--corner-size", type=float, default=25.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_text = Path(args.lef).read_text()
    boxes = corner_boxes(args.def_file, args.part_lef, args.corner_size, die_size(lef_text, args.top))

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"handoff_lef: no cell {args.top} in {args.gds}")

    kept = {}
    report = [f"# Monitor corners of {args.top} and what the layout holds in them (um)",
              "# Written by scripts/handoff_lef.py from the merged GDS",
              f"{'corner':<10} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8}  {'cells':>5}  layers with shapes"]
    failed = False
    for name, box in boxes.items():
        shapes, cells = occupied(layout, top, box)
        for layer, rects in shapes.items():
            kept.setdefault(layer, []).extend(rects)
        report.append(f"{name:<10} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}  {len(cells):5d}  "
                      + (" ".join(f"{layer}:{len(rects)}" for layer, rects in shapes.items()) or "none"))
        if cells:
            failed = True
            report.append(f"# {name}: cells inside: {' '.join(cells[:5])}")
    Path(args.report).write_text("\n".join(report) + "\n")
    Path(args.out).write_text(rewrite_obs(lef_text, list(boxes.values()), kept))
    print(f"handoff lef: {len(boxes)} monitor corners opened in {args.out}")
    if failed:
        sys.exit(f"handoff_lef: a monitor corner holds cells, see {args.report}")


if __name__ == "__main__":
    main()

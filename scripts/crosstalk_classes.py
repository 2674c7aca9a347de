#!/usr/bin/env python3
# ===========================================================================
# crosstalk_classes.py : the windowed check's crosstalk delay by class of net
# ===========================================================================
#
# Reads the worst paths of one or more sessions of the windowed crosstalk
# check (crosstalk_windows.tcl writes each session's STEM.paths: every
# path's windowed and nominal slack, and the crosstalk delay of each net on
# it) and the routed DEFs, and puts each net in a class by where and how it
# runs:
#
#   streams            a net on a path from a det_ or rep_ input port to its
#                      first register
#   channel            10 um or more inside the horizontal channel between
#                      the partitions
#   over partitions    5 um or more over a partition (M7)
#   column vertical    mostly west of the partitions, more vertical wire than
#                      horizontal
#   column horizontal  mostly west of the partitions, the rest
#   east strip         mostly east of the partitions
#   top other          the top's remaining nets (the vertical channel, nets
#                      without a route in the DEF)
#   partition M5       a partition's net whose longest layer is M5
#   partition M4/M6    ... M4 or M6
#   partition M2/M3/M7 ... any other layer, or no route
#   clock tree         what a path lost beyond its data steps: the change of
#                      its launch and capture clocks
#
# For each class: the nets with 1 ps or more, the sum of each net's largest
# crosstalk delay and the largest, the worst paths through them and the
# worst windowed slack among those, and the share of the slack that the
# worst paths lost (nominal less windowed, summed) that the class holds.
# Exits 2 on a missing or unparsed input, and where the DEFs route fewer
# than half of the nets on the paths.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crosstalk_windows  # noqa: E402

plain = crosstalk_windows.plain
route_segments = crosstalk_windows.route_segments

STREAM_PREFIXES = ("det_", "rep_")
LEAST_PS = 1.0
CHANNEL_UM = 10.0
OVER_UM = 5.0
TOP_CLASSES = ["streams", "channel", "over partitions", "column vertical", "column horizontal",
               "east strip", "top other"]
PART_CLASSES = ["partition M5", "partition M4/M6", "partition M2/M3/M7"]
CLASSES = TOP_CLASSES + PART_CLASSES + ["clock tree"]


def fail_run(message):
    print(f"XTALK ERROR: classes: {message}")
    sys.exit(2)


def read_size(lef):
    try:
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "SIZE":
                return float(fields[1]), float(fields[3])
    except (OSError, ValueError) as error:
        fail_run(f"{lef}: {error}")
    fail_run(f"{lef} gives no SIZE")


class Layout:
    """Partition boxes and the routed wires of the wanted nets of one DEF."""

    def __init__(self, path, wanted, partitions=(), size=None, places=None):
        self.path = path
        self.scale = None
        self.boxes = []
        self.segments = {}
        self.places = places
        wanted = set(wanted)
        in_nets = in_components = False
        net = None
        try:
            handle = open(path)
        except OSError as error:
            fail_run(str(error))
        with handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                    self.scale = float(fields[3])
                elif fields[0] == "COMPONENTS":
                    in_components = True
                elif fields[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                elif in_components and fields[0] == "-" and fields[1] in partitions:
                    if "(" not in fields:
                        fail_run(f"{path}: partition {fields[1]} has no place")
                    at = fields.index("(")
                    x, y = float(fields[at + 1]) / self.scale, float(fields[at + 2]) / self.scale
                    self.boxes.append((x, y, x + size[0], y + size[1]))
                elif in_components and places is not None and fields[0] == "-" and "(" in fields:
                    at = fields.index("(")
                    places.append((fields[1], fields[2], float(fields[at + 1]) / self.scale,
                                   float(fields[at + 2]) / self.scale))
                elif fields[0] == "NETS":
                    in_nets = True
                elif fields[:2] == ["END", "NETS"]:
                    break
                elif in_nets and fields[0] == "-":
                    name = plain(fields[1])
                    net = self.segments.setdefault(name, []) if name in wanted else None
                elif in_nets and net is not None and fields[0] in ("+", "NEW"):
                    try:
                        net.extend(route_segments(fields, self.scale))
                    except ValueError as error:
                        fail_run(f"{path}: {error}")
        if self.scale is None:
            fail_run(f"{path} has no UNITS DISTANCE MICRONS line")
        if len(self.boxes) != len(partitions):
            fail_run(f"{path}: {len(self.boxes)} of the {len(partitions)} partitions placed")
        if self.boxes:
            self.west = min(box[0] for box in self.boxes)
            self.east = max(box[2] for box in self.boxes)
            lows = sorted({box[1] for box in self.boxes})
            highs = sorted({box[3] for box in self.boxes})
            if len(lows) != 2:
                fail_run(f"{path}: the partitions stand in {len(lows)} rows, two expected")
            self.channel = (self.west, highs[0], self.east, lows[1])

    def top_class(self, net):
        segments = self.segments.get(net)
        if not segments:
            return "top other"
        channel = over = west_v = west_h = east = 0.0
        x1, y1, x2, y2 = self.channel
        for layer, (ax, ay), (bx, by) in segments:
            length = abs(bx - ax) + abs(by - ay)
            channel += inside(ax, ay, bx, by, self.channel)
            over += sum(inside(ax, ay, bx, by, box) for box in self.boxes)
            middle = (ax + bx) / 2
            if middle < self.west:
                if ax == bx:
                    west_v += length
                else:
                    west_h += length
            elif middle > self.east:
                east += length
        if channel >= CHANNEL_UM:
            return "channel"
        if over >= OVER_UM:
            return "over partitions"
        total = sum(abs(bx - ax) + abs(by - ay) for _, (ax, ay), (bx, by) in segments)
        west = west_v + west_h
        if west >= east and west >= total / 2:
            return "column vertical" if west_v >= west_h else "column horizontal"
        if east > west and east >= total / 2:
            return "east strip"
        return "top other"

    def part_class(self, net):
        lengths = {}
        for layer, (ax, ay), (bx, by) in self.segments.get(net, []):
            lengths[layer] = lengths.get(layer, 0.0) + abs(bx - ax) + abs(by - ay)
        if not lengths:
            return "partition M2/M3/M7"
        layer = max(lengths, key=lengths.get)
        return {"M5": "partition M5", "M4": "partition M4/M6", "M6": "partition M4/M6"}.get(layer, "partition M2/M3/M7")


def inside(ax, ay, bx, by, box):
    left, bottom, right, top = box
    if ay == by and bottom <= ay <= top:
        return max(0.0, min(max(ax, bx), right) - max(min(ax, bx), left))
    if ax == bx and left <= ax <= right:
        return max(0.0, min(max(ay, by), top) - max(min(ay, by), bottom))
    return 0.0


def read_paths(path):
    """Paths as dicts: slack, nominal, start, end, steps {net: ps}."""
    paths = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail_run(str(error))
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "path" and len(fields) == 6:
                if int(fields[1]) != len(paths) + 1:
                    fail_run(f"{path}: path {fields[1]} out of order")
                nominal = None if fields[3] == "-" else float(fields[3])
                paths.append({"slack": float(fields[2]), "nominal": nominal, "start": fields[4],
                              "end": fields[5], "steps": {}})
            elif fields[0] == "step" and len(fields) == 4 and paths and int(fields[1]) == len(paths):
                paths[-1]["steps"][fields[2]] = float(fields[3])
            else:
                fail_run(f"{path}: unparsed line: {line[:80]}")
        except ValueError:
            fail_run(f"{path}: unparsed line: {line[:80]}")
    if not paths:
        fail_run(f"{path} holds no path")
    return paths


def classify(args, paths):
    defs = {}
    for item in args.def_file:
        scope, _, file = item.rpartition("=")
        defs[scope] = file
    if "" not in defs:
        fail_run("no DEF for the level itself (--def FILE)")
    partitions = args.partitions if args.level != "sce_part" else []
    size = read_size(args.lef) if partitions else None
    wanted = {}
    stream_nets = set()
    for path in paths:
        stream = any(path["start"].startswith(prefix) for prefix in STREAM_PREFIXES)
        for net in path["steps"]:
            scope, _, local = net.partition("/")
            if local and scope in defs and scope:
                wanted.setdefault(scope, set()).add(plain(local))
            else:
                wanted.setdefault("", set()).add(plain(net))
                if stream:
                    stream_nets.add(net)
    layouts = {}
    for scope, names in wanted.items():
        if scope == "":
            layouts[scope] = Layout(defs[""], names, partitions, size)
        else:
            layouts[scope] = Layout(defs[scope], names)
    routed = sum(len([name for name in names if layouts[scope].segments.get(name)]) for scope, names in wanted.items())
    named = sum(len(names) for names in wanted.values())
    if 2 * routed < named:
        fail_run(f"{named - routed} of the {named} nets on the worst paths have no route in the DEFs")
    classes = {}
    for path in paths:
        for net in path["steps"]:
            if net in classes:
                continue
            scope, _, local = net.partition("/")
            if args.level == "sce_part":
                classes[net] = layouts[""].part_class(plain(net))
            elif local and scope in defs and scope:
                classes[net] = layouts[scope].part_class(plain(local))
            elif net in stream_nets:
                classes[net] = "streams"
            else:
                classes[net] = layouts[""].top_class(plain(net))
    return classes


def table(paths, classes, label):
    largest = {}
    for path in paths:
        for net, delta in path["steps"].items():
            largest[net] = max(largest.get(net, 0.0), delta)
    rows = {name: {"nets": 0, "total": 0.0, "worst": 0.0, "paths": set(), "slack": None, "loss": 0.0}
            for name in CLASSES}
    lost = 0.0
    for index, path in enumerate(paths):
        if path["nominal"] is not None:
            loss = path["nominal"] - path["slack"]
            lost += loss
            clock = loss - sum(path["steps"].values())
            row = rows["clock tree"]
            row["loss"] += clock
            if clock >= LEAST_PS:
                row["paths"].add(index)
                row["nets"] += 1
                row["total"] += clock
                row["worst"] = max(row["worst"], clock)
        for net, delta in path["steps"].items():
            row = rows[classes[net]]
            row["loss"] += delta
            if delta >= LEAST_PS:
                row["paths"].add(index)
    for net, delta in largest.items():
        if delta < LEAST_PS:
            continue
        row = rows[classes[net]]
        row["nets"] += 1
        row["total"] += delta
        row["worst"] = max(row["worst"], delta)
    for row in rows.values():
        if row["paths"]:
            row["slack"] = min(paths[index]["slack"] for index in row["paths"])
    out = [f"Crosstalk delay by class ({label}): {len(paths)} worst paths, nets of {LEAST_PS:g} ps or more;"
           f" the clock tree row counts paths",
           f"{'class':20} {'nets':>5} {'total ps':>9} {'worst ps':>9} {'paths':>5} {'worst slack':>11} {'loss %':>7}"]
    for name in CLASSES:
        row = rows[name]
        if not row["nets"] and not row["paths"] and abs(row["loss"]) < 0.05:
            continue
        slack = "-" if row["slack"] is None else f"{row['slack']:.1f}"
        share = f"{100 * row['loss'] / lost:.0f}" if lost > 0 else "-"
        out.append(f"{name:20} {row['nets']:5d} {row['total']:9.1f} {row['worst']:9.1f} {len(row['paths']):5d}"
                   f" {slack:>11} {share:>7}")
    out.append(f"{'all':20} {sum(r['nets'] for r in rows.values()):5d}"
               f" {sum(r['total'] for r in rows.values()):9.1f} {'':9} {len(paths):5d}"
               f" {min(p['slack'] for p in paths):11.1f} {'100' if lost > 0 else '-':>7}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="The windowed check's crosstalk delay by class of net")
    parser.add_argument("paths", help="a session's STEM.paths from crosstalk_windows.tcl")
    parser.add_argument("--level", required=True, choices=["sce_part", "sce_top", "flat"])
    parser.add_argument("--def", dest="def_file", action="append", default=[],
                        help="[INSTANCE=]DEF, the level's own without INSTANCE")
    parser.add_argument("--lef", help="the partition's abstract (for its size at the top)")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--label", default="")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.level != "sce_part" and (not args.partitions or not args.lef):
        fail_run("the top and flat timing need --partitions and --lef")
    paths = read_paths(args.paths)
    classes = classify(args, paths)
    text = table(paths, classes, args.label or args.paths)
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()

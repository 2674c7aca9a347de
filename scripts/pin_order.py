#!/usr/bin/env python3
# ===========================================================================
# pin_order.py : signal pin order of a level from its DEF
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")

    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    pins = []
    for entry in re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        layer = re.search(r"LAYER (\w+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            sys.exit(f"pin_order: pin {name} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        gaps = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(gaps, key=gaps.get)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, name, direction.group(1).lower(), layer.group(1), x / scale, y / scale))
    if len(pins) == 0:
        sys.exit(f"pin_order: {path} has no signal pin")
    return pins


GROUPS = {"det": "detector", "rep": "replay", "out": "output", "ahb": "ahb", "tap": "tap", "scan": "scan",
          "cmd": "command", "sts": "command", "grp": "command", "img": "image", "res": "result",
          "krn": "kernel", "bist": "bist"}


def interface(name):
    base = name.split("[")[0]
    prefix = base.split("_")[0]
    if prefix in GROUPS:
        return GROUPS[prefix]
    if base.endswith("_clk"):
        return "clock"
    if base.endswith("_rst_n"):
        return "reset"
    if base == "fab_irq":
        return "ahb"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Write the signal pin order of a level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    lines = [f"# Signal pins of {Path(args.def_file).stem}, by edge and then from the south or west corner",
             f"# Written by scripts/pin_order.py from {Path(args.def_file).name}; positions are pin centres",
             f"{'edge':<6} {'order':>5} {'pin':<24} {'interface':<10} {'direction':<9} {'layer':<5} {'x_um':>10} {'y_um':>10}"]
    count = {}
    for edge, along, name, direction, layer, x, y in sorted(pins, key=lambda pin: (order[pin[0]], pin[1], pin[2])):
        count[edge] = count.get(edge, 0) + 1
        lines.append(f"{edge:<6} {count[edge]:5d} {name:<24} {interface(name):<10} {direction:<9} {layer:<5} {x:10.3f} {y:10.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin order: {len(pins)} signal pins of {args.def_file} in {args.out}")


if __name__ == "__main__":
    main()

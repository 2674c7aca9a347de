#!/usr/bin/env python3
# ===========================================================================
# channel_cells.py : cells standing in the channels between the partitions
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crosstalk_classes as classes  # noqa: E402

KINDS = [
    ("filler", r"^FILLER"),
    ("tap", r"^TAPCELL"),
    ("inverter", r"^INV"),
    ("buffer", r"^(BUF|HB\d)"),
    ("register or latch", r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)"),
]


def fail_run(message):
    print(f"CHANNEL ERROR: {message}")
    sys.exit(2)


def kind_of(name, master):
    if re.match(r"^(CKINV|CKBUF)", master) or name.startswith(("clkbuf", "clkinv", "clkload", "clknet", "branch")):
        return "clock tree cell"
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return "logic gate"


def main():
    parser = argparse.ArgumentParser(description="Cells in the channels between the partitions")
    parser.add_argument("def_file", help="the top's DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract (its SIZE)")
    parser.add_argument("--partitions", nargs="+", required=True)
    args = parser.parse_args()

    classes.fail_run = fail_run
    size = classes.read_size(args.lef)
    places = []
    layout = classes.Layout(args.def_file, set(), args.partitions, size, places)
    boxes = layout.boxes

    lefts = sorted({box[0] for box in boxes})
    bottoms = sorted({box[1] for box in boxes})
    if len(lefts) != 2 or len(bottoms) != 2:
        fail_run("the partitions do not stand two by two")
    west_right = min(box[2] for box in boxes if box[0] == lefts[0])
    south_top = min(box[3] for box in boxes if box[1] == bottoms[0])
    left, right = lefts[0], max(box[2] for box in boxes)
    bottom, top = bottoms[0], max(box[3] for box in boxes)
    # The crossing of the two channels counts with the horizontal one.
    channels = {
        "horizontal": [(left, south_top, right, bottoms[1])],
        "vertical": [(west_right, bottom, lefts[1], south_top), (west_right, bottoms[1], lefts[1], top)],
    }
    print(f"channels between {len(boxes)} partitions: horizontal {bottoms[1] - south_top:.3f} um,"
          f" vertical {lefts[1] - west_right:.3f} um")
    for name, boxes in channels.items():
        counts = Counter()
        masters = Counter()
        for inst, master, x, y in places:
            if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes):
                kind = kind_of(inst, master)
                counts[kind] += 1
                if kind in ("logic gate", "register or latch"):
                    masters[master] += 1
        total = sum(counts.values())
        extent = " and ".join(f"{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}" for x1, y1, x2, y2 in boxes)
        print(f"{name} channel ({extent}): {total} cells")
        for kind, _ in KINDS + [("clock tree cell", ""), ("logic gate", "")]:
            if counts[kind]:
                print(f"  {kind:26} {counts[kind]:6d}")
        for master, count in sorted(masters.items()):
            print(f"    {master:32} {count:4d}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# part_scan_rtl.py : partition scan inputs wired as in the RTL
# ===========================================================================

import argparse
import re
import sys

# Chain order of the RTL: each partition's scan_in and what drives it
RTL_ORDER = (("u_part0", None), ("u_part2", "u_part0"), ("u_part3", "u_part2"), ("u_part1", "u_part3"))
WIDTH = 16


def fail(message):
    print(f"PART SCAN ERROR: {message}")
    sys.exit(2)


def instance_span(text, name):
    match = re.search(rf"\bsce_part\s+{re.escape(name)}\s*\(", text)
    if not match:
        fail(f"no sce_part instance {name}")
    end = text.find(");", match.end())
    if end < 0:
        fail(f"instance {name} is not closed")
    return match.start(), end + 2


def connection(body, pin, name):
    match = re.search(rf"\.{pin}\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)", body)
    if not match:
        fail(f"{name} has no {pin} connection")
    value = match.group(1).strip()
    nets = [net.strip() for net in value.strip("{}").split(",")] if value.startswith("{") else [value]
    if len(nets) != WIDTH or any(not net for net in nets):
        fail(f"{name}.{pin} has {len(nets)} bits, {WIDTH} wanted: {value[:80]}")
    return match, nets


def main():
    parser = argparse.ArgumentParser(description="Rewire the partitions' scan_in pins of a top netlist as the RTL wires them")
    parser.add_argument("netlist", help="top netlist, rewritten in place")
    args = parser.parse_args()

    text = open(args.netlist).read()
    outputs = {}
    for name, _ in RTL_ORDER:
        start, end = instance_span(text, name)
        _, outputs[name] = connection(text[start:end], "scan_out", name)

    for name, source in RTL_ORDER:
        start, end = instance_span(text, name)
        body = text[start:end]
        match, old = connection(body, "scan_in", name)
        nets = [f"scan_in[{bit}]" for bit in range(WIDTH - 1, -1, -1)] if source is None else outputs[source]
        body = body[:match.start()] + ".scan_in({ " + ", ".join(nets) + " })" + body[match.end():]
        text = text[:start] + body + text[end:]
        changed = sum(1 for a, b in zip(old, nets) if a != b)
        print(f"{name}.scan_in: {changed} of {WIDTH} bits rewired to {'scan_in' if source is None else source + '.scan_out'}")

    open(args.netlist, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

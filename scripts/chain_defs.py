#!/usr/bin/env python3
# ===========================================================================
# chain_defs.py : scan chain definitions for hand-off
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


def read_chains(path):
    """{index: {scan_in, scan_out, cells: [(kind, count, clock, name)]}} from a stitching report."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        head = re.match(r"chain (\d+) (\S+) (\S+) flops (\d+) inversions (\d+)$", line)
        if head:
            current = {"scan_in": head.group(2), "scan_out": head.group(3), "cells": []}
            chains[int(head.group(1))] = current
            continue
        row = re.match(r"\s*\d+ (flop|lockup|block)\s+(\d+) (\S+)\s+(\S+)$", line)
        if not row or current is None:
            sys.exit(f"chain_defs: unread line in {path}: {line}")
        current["cells"].append((row.group(1), int(row.group(2)), row.group(3), row.group(4)))
    if not chains:
        sys.exit(f"chain_defs: no chain in {path}")
    return chains


def segments(cells, part_chains):
    """Runs of one clock between lockup latches, with partitions as runs of their own."""
    found = []
    for kind, count, clock, name in cells:
        if kind == "lockup":
            found.append(["lockup", clock, 0, name])
        elif kind == "block":
            instance, chain, flops = name.split(":")
            if part_chains is not None and len(part_chains[int(chain)]["cells"]) != int(flops):
                sys.exit(f"chain_defs: {name} disagrees with the partition's chain {chain}")
            found.append(["partition", clock, int(flops), f"{instance} chain {chain}"])
        elif found and found[-1][0] == "flops" and found[-1][1] == clock:
            found[-1][2] += 1
        else:
            found.append(["flops", clock, 1, name])
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definitions of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--part-chains", help="the partition's chains, which the top's channels pass")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    part_chains = read_chains(args.part_chains) if args.part_chains else None
    lines = [f"# Scan chain definitions of {args.level}",
             f"# Written by scripts/chain_defs.py from the layout's stitching report",
             "#",
             "# Shift: scan_mode = 1 and scan_en = 1, with core_clk and fab_clk driven by one",
             "# in-phase test clock of at most 200 MHz. Every scan flop is an SDFH, whose scan",
             "# path leaves by QN, so each flop inverts the bit that it passes on. A lockup",
             "# latch (DLLx1, open while its clock is low) follows the last flop of a segment",
             "# and holds its bit for half a cycle.",
             "# Capture: scan_mode = 1 and scan_en = 0. Each capture pulse drives only one of",
             "# core_clk and fab_clk, because paths between them are not timed in capture.",
             "#",
             "# length counts the flops from scan_in to scan_out, lockup latches not counted."]
    if part_chains is not None:
        lines.append("# Partition segments are the chains of sce_part of the same number, whose cell")
        lines.append("# order follows the top's below, after the line 'partition chains'.")
    lines.append("")
    lines.append(f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'length':>6} {'lockups':>7}")

    details = []
    for index, chain in sorted(chains.items()):
        runs = segments(chain["cells"], part_chains)
        length = sum(run[2] for run in runs)
        lockups = sum(1 for run in runs if run[0] == "lockup")
        lines.append(f"{index:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} {length:6d} {lockups:7d}")
        details.append(f"chain {index} {chain['scan_in']} -> {chain['scan_out']}")
        for kind, clock, count, name in runs:
            if kind == "lockup":
                details.append(f"    lockup     {clock:<9} {name}")
            elif kind == "partition":
                details.append(f"    partition  {clock:<9} {count:5d} flops  {name}")
            else:
                details.append(f"    segment    {clock:<9} {count:5d} flops  from {name}")

    lines.append("")
    lines.append("segments")
    lines += details
    lines.append("")
    lines.append("cell order")
    lines += [line for line in Path(args.chains).read_text().splitlines() if not line.startswith("#")]
    if part_chains is not None:
        lines.append("")
        lines.append("partition chains")
        lines += [line for line in Path(args.part_chains).read_text().splitlines() if not line.startswith("#")]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"chain definitions: {len(chains)} chains of {args.level} in {args.out}")


if __name__ == "__main__":
    main()

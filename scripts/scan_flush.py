#!/usr/bin/env python3
# ===========================================================================
# scan_flush.py : chain expectations and faulty netlists for scan flush
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

PARTITION_ORDER = ["u_part0", "u_part2", "u_part3", "u_part1"]
CHAINS = 16


class ChainError(Exception):
    pass


# ---------------------------------------------------------------------------
# Chain files
# ---------------------------------------------------------------------------

def read_chains(path):
    header = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) inversions (\d+)$")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = header.match(text)
        if match:
            index, scan_in, scan_out, flops, inversions = match.groups()
            chains.append({"index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                           "flops": int(flops), "inversions": int(inversions), "cells": []})
            continue
        fields = text.split()
        if len(fields) != 5 or not chains:
            raise ChainError(f"{path}:{number}: unreadable line: {text}")
        position, kind, count, clock, name = fields
        if kind not in ("flop", "lockup", "block"):
            raise ChainError(f"{path}:{number}: unknown kind {kind}")
        chains[-1]["cells"].append({"position": int(position), "kind": kind, "count": int(count),
                                    "clock": clock, "name": name, "line": number})
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


def check_common(path, chains):
    indices = [chain["index"] for chain in chains]
    if indices != list(range(CHAINS)):
        raise ChainError(f"{path}: chains {indices}, expected 0 to {CHAINS - 1} in order")
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise ChainError(f"{path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        positions = [cell["position"] for cell in chain["cells"]]
        if positions != list(range(len(positions))):
            raise ChainError(f"{path}: chain {index} positions are not consecutive")
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        if flops != chain["flops"]:
            raise ChainError(f"{path}: chain {index} lists {flops} flops, header says {chain['flops']}")
        inversions = sum(cell["count"] for cell in chain["cells"])
        if inversions != chain["inversions"]:
            raise ChainError(f"{path}: chain {index} sums to {inversions} inversions, "
                             f"header says {chain['inversions']}")
        for cell in chain["cells"]:
            if cell["kind"] == "flop" and cell["count"] != 1:
                raise ChainError(f"{path}:{cell['line']}: flop {cell['name']} counts {cell['count']}")
            if cell["kind"] == "lockup" and cell["count"] != 0:
                raise ChainError(f"{path}:{cell['line']}: lockup {cell['name']} counts {cell['count']}")
        if not chain["cells"] or chain["cells"][0]["kind"] == "lockup":
            raise ChainError(f"{path}: chain {index} starts without a flop")


# ---------------------------------------------------------------------------
# Shift lengths
# ---------------------------------------------------------------------------

def partition_rows(path):
    chains = read_chains(path)
    check_common(path, chains)
    for chain in chains:
        if any(cell["kind"] == "block" for cell in chain["cells"]):
            raise ChainError(f"{path}: chain {chain['index']} holds a block")
    return [(chain["index"], chain["flops"], chain["inversions"], f"{chain['flops']}")
            for chain in chains]


def top_rows(path, part_path):
    chains = read_chains(path)
    check_common(path, chains)
    part = {chain["index"]: chain for chain in read_chains(part_path)}
    rows = []
    for chain in chains:
        index = chain["index"]
        blocks = [cell for cell in chain["cells"] if cell["kind"] == "block"]
        names = []
        length = chain["flops"]
        for cell in blocks:
            fields = cell["name"].split(":")
            if len(fields) != 3:
                raise ChainError(f"{path}:{cell['line']}: block {cell['name']} is not partition:chain:flops")
            instance, part_index, flops = fields[0], int(fields[1]), int(fields[2])
            if part_index != index:
                raise ChainError(f"{path}:{cell['line']}: channel {index} takes chain {part_index} of {instance}")
            if part_index not in part:
                raise ChainError(f"{part_path}: no chain {part_index}")
            if flops != part[part_index]["flops"] or cell["count"] != part[part_index]["inversions"]:
                raise ChainError(f"{path}:{cell['line']}: {instance} chain {part_index} has {flops} flops and "
                                 f"{cell['count']} inversions, the partition's file "
                                 f"{part[part_index]['flops']} and {part[part_index]['inversions']}")
            names.append(instance)
            length += flops
        if names != PARTITION_ORDER:
            raise ChainError(f"{path}: channel {index} passes {' '.join(names) or 'no partition'}, "
                             f"expected {' '.join(PARTITION_ORDER)}")

        # The top's own flops lie before the first and after the last block.
        first = chain["cells"].index(blocks[0])
        last = chain["cells"].index(blocks[-1])
        west = sum(1 for cell in chain["cells"][:first] if cell["kind"] == "flop")
        east = sum(1 for cell in chain["cells"][last:] if cell["kind"] == "flop")
        if west + east != chain["flops"]:
            raise ChainError(f"{path}: channel {index} has top flops between its partitions")
        parts = " + ".join(str(part[index]["flops"]) for _ in blocks)
        rows.append((index, length, chain["inversions"], f"{west} + {parts} + {east}"))
    return rows


def write_expect(rows, out, source):
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by scripts/scan_flush.py from {source}, do not edit",
             "# chain  length  inversions"]
    lines += [f"{index:5d}  {length:6d}  {inversions:10d}" for index, length, inversions, _ in rows]
    out.write_text("\n".join(lines) + "\n")


def expect(args):
    if args.level == "sce_part":
        rows = partition_rows(args.chains)
    else:
        if not args.part_chains:
            raise ChainError("the top needs --part-chains")
        rows = top_rows(args.chains, args.part_chains)
    write_expect(rows, args.out, args.chains)
    lengths = [row[1] for row in rows]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean * 100
    print(f"{args.level}: {len(rows)} chains of {min(lengths)} to {max(lengths)} shift cycles, "
          f"{spread:.2f}% from the mean")
    for index, length, inversions, parts in rows:
        parity = "odd" if inversions % 2 else "even"
        print(f"  chain {index:2d}  {length:5d} cycles  ({parts})  {inversions} inversions, {parity}")


# ---------------------------------------------------------------------------
# Faulty netlist
# ---------------------------------------------------------------------------

def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def scan_input_span(text, instance):
    name = verilog_name(instance)
    pattern = re.compile(r"\b\w+_ASAP7_75t_\w+\s+" + re.escape(name) + r"\s*\(")
    match = pattern.search(text)
    if not match:
        raise ChainError(f"instance {instance} not found in the netlist")
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, match.end(), end)
    if not pin:
        raise ChainError(f"instance {instance} has no SI connection")
    return pin.start(1), pin.end(1)


def swap(args):
    chains = read_chains(args.chains)
    flops = [[cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"] for chain in chains]
    first = flops[args.first][len(flops[args.first]) // 2]
    second = flops[args.second][len(flops[args.second]) // 2]
    text = Path(args.netlist).read_text()
    spans = sorted([scan_input_span(text, first), scan_input_span(text, second)])
    (a_start, a_end), (b_start, b_end) = spans
    a_net, b_net = text[a_start:a_end], text[b_start:b_end]
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"swapped the scan inputs of {first} (chain {args.first}) and {second} (chain {args.second})")
    print(f"wrote {out}")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan flush expectations and faulty netlists")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect", help="shift length and inversions of every chain")
    command.add_argument("--level", choices=["sce_part", "sce_top"], required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--part-chains")
    command.add_argument("--out", required=True)
    command.set_defaults(run=expect)

    command = commands.add_parser("swap", help="netlist copy with the scan inputs of two flops swapped")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--first", type=int, default=0)
    command.add_argument("--second", type=int, default=1)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)

    args = parser.parse_args()
    try:
        args.run(args)
    except (ChainError, OSError, ValueError) as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

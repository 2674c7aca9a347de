#!/usr/bin/env python3
# ===========================================================================
# coupling_share.py : coupling capacitance share of nets from SPEF
# ===========================================================================

import argparse
import gzip
import sys
from pathlib import Path

FEMTO = {"PF": 1e3, "FF": 1.0}


def fail_run(message):
    print(f"COUPLING ERROR: {message}")
    sys.exit(2)


def first_value(text):
    return float(text.split(":")[0])


# ---------------------------------------------------------------------------
# SPEF reading
# ---------------------------------------------------------------------------
class Spef:
    """Ground and coupling capacitance of every net of one SPEF, in fF."""

    def __init__(self, path, neighbours=True):
        self.path = Path(path)
        self.design = None
        self.delimiter = ":"
        self.scale = None
        self.names = {}
        self.nets = {}
        self.pins = {}
        self.couplings = 0
        self.keep = neighbours
        try:
            self.read()
        except (OSError, EOFError, UnicodeDecodeError, ValueError) as error:
            fail_run(f"{self.path}: {error}")
        if self.design is None or self.scale is None:
            fail_run(f"{self.path} has no *DESIGN or *C_UNIT header")
        if not self.nets:
            fail_run(f"{self.path} holds no *D_NET")
        if self.couplings == 0:
            fail_run(f"{self.path} holds no coupling capacitance")

    def unparsed(self, number, line):
        fail_run(f"{self.path}:{number}: unparsed line: {line.strip()[:80]}")

    def read(self):
        opener = gzip.open if self.path.suffix == ".gz" else open
        section = None
        net = None
        with opener(self.path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]

                # Header and name map
                if section in (None, "map", "ports") and not key.startswith("*D_NET"):
                    if key == "*DESIGN":
                        self.design = line.split(None, 1)[1].strip().strip('"')
                    elif key == "*DELIMITER":
                        self.delimiter = fields[1]
                    elif key == "*C_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in FEMTO:
                            self.unparsed(number, line)
                        self.scale = float(fields[1]) * FEMTO[fields[2].upper()]
                    elif key == "*NAME_MAP":
                        section = "map"
                    elif key == "*PORTS":
                        section = "ports"
                    elif key in ("*R_NET", "*D_PNET", "*R_PNET"):
                        self.unparsed(number, line)
                    elif section == "map" and key.startswith("*") and key[1:].isdigit():
                        if len(fields) != 2:
                            self.unparsed(number, line)
                        self.names[key] = fields[1]
                    elif section == "ports" and len(fields) >= 2:
                        pass
                    elif not key.startswith("*"):
                        self.unparsed(number, line)
                    continue

                # Nets
                if key == "*D_NET":
                    if len(fields) < 3 or net is not None:
                        self.unparsed(number, line)
                    net = {"name": fields[1], "total": first_value(fields[2]) * self.scale,
                           "ground": 0.0, "coupling": 0.0, "nodes": {}}
                    section = "net"
                elif key in ("*R_NET", "*D_PNET", "*R_PNET"):
                    self.unparsed(number, line)
                elif net is None:
                    self.unparsed(number, line)
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key in ("*RES", "*INDUC"):
                    section = "skip"
                elif key == "*END":
                    self.finish(net)
                    net = None
                    section = "nets"
                elif section == "conn":
                    if key not in ("*P", "*I", "*N") or len(fields) < 3:
                        self.unparsed(number, line)
                    if key != "*N":
                        self.pins[fields[1]] = net["name"]
                elif section == "cap":
                    try:
                        value = first_value(fields[-1]) * self.scale
                    except ValueError:
                        self.unparsed(number, line)
                    if len(fields) == 3:
                        net["ground"] += value
                    elif len(fields) == 4:
                        net["coupling"] += value
                        self.couplings += 1
                        if self.keep:
                            other = fields[2] if self.owns(net["name"], fields[1]) else fields[1]
                            net["nodes"][other] = net["nodes"].get(other, 0.0) + value
                    else:
                        self.unparsed(number, line)
                elif section != "skip":
                    self.unparsed(number, line)
        if net is not None:
            fail_run(f"{self.path}: net {net['name']} has no *END")

    # A node of the net being read: one of its pins or one of its own
    # numbered nodes
    def owns(self, net, node):
        if self.pins.get(node) == net:
            return True
        return node.rpartition(self.delimiter)[0] == net

    def finish(self, net):
        name = net["name"]
        if name in self.nets:
            fail_run(f"{self.path}: net {self.name(name)} is given twice")
        self.nets[name] = net

    def name(self, token):
        return self.names.get(token, token)

    # The net that a node of another net belongs to
    def net_of(self, node):
        if node in self.pins:
            return self.pins[node]
        head, found, _ = node.rpartition(self.delimiter)
        if found and head in self.nets:
            return head
        return None

    # Coupling of each net to each other net, summed over their nodes
    def neighbours(self):
        unresolved = 0
        for net in self.nets.values():
            summed = {}
            for node, value in net.pop("nodes").items():
                other = self.net_of(node)
                if other is None:
                    unresolved += 1
                    other = "?" + node
                summed[other] = summed.get(other, 0.0) + value
            top = max(summed.items(), key=lambda item: item[1]) if summed else (None, 0.0)
            net["neighbour"], net["neighbour_cap"] = top
        return unresolved


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
def summary(args):
    spef = Spef(args.spef, neighbours=False)
    total = sum(net["coupling"] for net in spef.nets.values())
    print(f"coupling {spef.design} nets {len(spef.nets)} capacitors {spef.couplings // 2} total_ff {total / 2:.3f}")
    # The nets with the most coupling among names the timer takes as written
    simple = [net for net in spef.nets.values() if "\\" not in spef.name(net["name"])]
    for net in sorted(simple, key=lambda net: -net["coupling"])[:args.probes]:
        print(f"probe {spef.name(net['name'])} ground_ff {net['ground']:.5f} coupling_ff {net['coupling']:.5f}")


def share_report(args):
    spef = Spef(args.spef)
    unresolved = spef.neighbours()
    nets = list(spef.nets.values())
    for net in nets:
        net["sum"] = net["ground"] + net["coupling"]
        net["share"] = net["coupling"] / net["sum"] if net["sum"] > 0 else 0.0
    coupled = sum(1 for net in nets if net["coupling"] > 0)
    if unresolved > args.unresolved * spef.couplings:
        fail_run(f"{args.spef}: {unresolved} coupling nodes belong to no net of the file")
    # The header total and the sum of the capacitors must agree
    mismatched = sum(1 for net in nets if abs(net["total"] - net["sum"]) > 1e-3 + 1e-3 * net["sum"])
    if mismatched > 0.01 * len(nets):
        fail_run(f"{args.spef}: {mismatched} nets whose *D_NET total differs from their capacitors")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("# net\ttotal_ff\tground_ff\tcoupling_ff\tshare\tneighbour\tneighbour_ff\n")
            for net in nets:
                neighbour = spef.name(net["neighbour"]) if net["neighbour"] else "-"
                handle.write(f"{plain(spef.name(net['name']))}\t{net['sum']:.5f}\t{net['ground']:.5f}\t"
                             f"{net['coupling']:.5f}\t{net['share']:.4f}\t{plain(neighbour)}\t{net['neighbour_cap']:.5f}\n")

    ranked = sorted((net for net in nets if net["sum"] >= args.min_cap),
                    key=lambda net: (-net["share"], -net["coupling"]))[:args.top]
    total = sum(net["coupling"] for net in nets) / 2
    grounded = sum(net["ground"] for net in nets)
    lines = [
        f"Coupling share of {spef.design} from {args.spef}",
        "",
        f"{len(nets)} nets, {coupled} with coupling, {spef.couplings // 2} coupling capacitors",
        f"coupling {total:.1f} fF, ground {grounded:.1f} fF, coupling share of all wire capacitance"
        f" {2 * total / (2 * total + grounded):.1%}",
        f"{unresolved} coupling nodes outside the file's nets, {mismatched} nets off their *D_NET total",
        "",
        f"Nets of at least {args.min_cap:g} fF with the largest coupling share (top {args.top})",
        "",
        f"{'net':44} {'total':>8} {'coupling':>9} {'share':>6}  {'neighbour':44} {'fF':>7} {'of total':>8} {'of coupl':>8}",
    ]
    for net in ranked:
        neighbour = spef.name(net["neighbour"]) if net["neighbour"] else "-"
        lines.append(f"{plain(spef.name(net['name'])):44} {net['sum']:8.2f} {net['coupling']:9.2f} {net['share']:6.1%}  "
                     f"{plain(neighbour):44} {net['neighbour_cap']:7.2f} {net['neighbour_cap'] / net['sum']:8.1%} "
                     f"{net['neighbour_cap'] / net['coupling'] if net['coupling'] else 0:8.1%}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")


# A neighbour dominates a net when it holds at least half of the net's
# coupling. Nets with less coupling than the floor are listed but not judged.
def path_report(args):
    tables = {}
    scopes = {}
    for item in args.table:
        scope, _, path = item.rpartition("=")
        if path not in tables:
            tables[path] = read_table(path)
        scopes[scope] = tables[path]
    if "" not in scopes:
        fail_run("no table for the level itself (--table FILE)")

    try:
        names = [line.split()[0] for line in Path(args.nets).read_text().splitlines() if line.strip()]
    except OSError as error:
        fail_run(str(error))
    if not names:
        fail_run(f"{args.nets} names no net")

    rows = []
    missing = []
    for name in dict.fromkeys(names):
        scope, _, local = name.partition("/")
        table, local = (scopes[scope], local) if local and scope in scopes else (scopes[""], name)
        row = table.get(plain(local))
        if row is None:
            missing.append(name)
        else:
            rows.append((name, row))
    if len(missing) > len(names) // 2:
        fail_run(f"{len(missing)} of {len(names)} path nets are in no table, for example {missing[0]}")

    coupling = sum(row["coupling"] for _, row in rows)
    total = sum(row["total"] for _, row in rows)
    judged = [(name, row) for name, row in rows if row["coupling"] >= args.min_coupling]
    dominated = [name for name, row in judged if row["neighbour_ff"] >= 0.5 * row["coupling"]]
    lines = [f"Coupling on the worst path ({args.label})", "",
             f"{'net':44} {'total':>8} {'coupling':>9} {'share':>6}  {'neighbour':44} {'fF':>7} {'of coupl':>8}"]
    for name, row in rows:
        lines.append(f"{name:44} {row['total']:8.2f} {row['coupling']:9.2f} {row['share']:6.1%}  "
                     f"{row['neighbour']:44} {row['neighbour_ff']:7.2f} "
                     f"{row['neighbour_ff'] / row['coupling'] if row['coupling'] else 0:8.1%}")
    for name in missing:
        lines.append(f"{name:44} not in the SPEF")
    heaviest = max(rows, key=lambda item: item[1]["neighbour_ff"])
    lines += ["",
              f"path: {len(rows)} nets, coupling {coupling:.2f} of {total:.2f} fF ({coupling / total if total else 0:.1%}),"
              f" {len(dominated)} of the {len(judged)} nets with {args.min_coupling:g} fF or more of coupling"
              f" have one neighbour holding half of it or more",
              f"largest pair: {heaviest[0]} and {heaviest[1]['neighbour']}, {heaviest[1]['neighbour_ff']:.2f} fF,"
              f" {heaviest[1]['neighbour_ff'] / coupling if coupling else 0:.1%} of the path's coupling"]
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    print(f"dominance {len(dominated)}/{len(judged)} {heaviest[1]['neighbour_ff'] / coupling if coupling else 0:.0%}")


def read_table(path):
    table = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail_run(str(error))
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail_run(f"{path}: unparsed line: {line[:80]}")
        table[fields[0]] = {"total": float(fields[1]), "coupling": float(fields[3]), "share": float(fields[4]),
                            "neighbour": fields[5], "neighbour_ff": float(fields[6])}
    if not table:
        fail_run(f"{path} holds no net")
    return table


def main():
    parser = argparse.ArgumentParser(description="Coupling capacitance share of nets from SPEF")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("summary", help="counts, and the nets with the most coupling")
    command.add_argument("spef")
    command.add_argument("--probes", type=int, default=10)
    command.set_defaults(run=summary)

    command = commands.add_parser("report", help="nets with the largest coupling share")
    command.add_argument("spef")
    command.add_argument("--top", type=int, default=20)
    command.add_argument("--min-cap", type=float, default=1.0, help="smallest net total taken into the ranking, fF")
    command.add_argument("--unresolved", type=float, default=0.001,
                         help="share of coupling nodes allowed outside the file's nets")
    command.add_argument("--table", help="tab-separated figures of every net")
    command.add_argument("--report")
    command.set_defaults(run=share_report)

    command = commands.add_parser("path", help="coupling of the nets on one timing path")
    command.add_argument("nets", help="one net name a line, as the timer names it")
    command.add_argument("--table", action="append", default=[], help="[INSTANCE=]TABLE, the level's own without INSTANCE")
    command.add_argument("--label", default="")
    command.add_argument("--min-coupling", type=float, default=0.5, help="least coupling of a judged net, fF")
    command.add_argument("--report")
    command.set_defaults(run=path_report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# crosstalk_windows.py : coupling by timing windows, and the victims' routes
# ===========================================================================
#
# rewrite  Writes a SPEF in which each coupling capacitor is grounded on its
#          own net with a factor that depends on whether the two nets'
#          timing windows meet: the check's factor where they meet (2 for
#          setup, the neighbour switching the other way; 0 for hold, the
#          neighbour switching the same way), 1 where they do not or where
#          the neighbour never switches. With a factor of 1 the file times
#          as the original. The windows come from crosstalk_windows.tcl.
# victims  Adds the routed length by layer from the DEF, and the largest
#          neighbours, to the check's table of victims.

import argparse
import gzip
import sys
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import coupling_share  # noqa: E402


def fail_run(message):
    print(f"XTALK ERROR: {message}")
    sys.exit(2)


coupling_share.fail_run = fail_run
plain = coupling_share.plain


# ---------------------------------------------------------------------------
# Timing windows
# ---------------------------------------------------------------------------
class Windows:
    """Clock, early and late edge of every net that switches, in ps.

    A line of the table is NET, CLOCKS, EARLY, LATE, where CLOCKS lists the
    clocks whose edges reach the net's driver (comma-separated) and EARLY and
    LATE bound its transitions, half a slew wider on each side. A net that no
    clock's edge reaches (a constant, a net held by case analysis) is quiet:
    CLOCKS is '-'. Lines '# clock NAME PERIOD' give the periods."""

    def __init__(self, path):
        self.periods = {}
        self.nets = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail_run(str(error))
        for line in lines:
            fields = line.split("\t")
            if line.startswith("# clock "):
                parts = line.split()
                if len(parts) != 4:
                    fail_run(f"{path}: unparsed clock line: {line[:80]}")
                self.periods[parts[2]] = float(parts[3])
            elif line.startswith("#") or not line.strip():
                continue
            elif len(fields) != 4:
                fail_run(f"{path}: unparsed line: {line[:80]}")
            elif fields[1] == "-":
                self.nets[fields[0]] = None
            else:
                clocks = tuple(sorted(fields[1].split(",")))
                for clock in clocks:
                    if clock not in self.periods:
                        fail_run(f"{path}: net {fields[0]} names clock {clock} without a period")
                self.nets[fields[0]] = (clocks, float(fields[2]), float(fields[3]))
        if not self.periods:
            fail_run(f"{path} gives no clock")
        if not self.nets:
            fail_run(f"{path} holds no net")

    # Two windows meet unless both nets follow the same single clock and
    # their windows, folded into one period of it, do not overlap. Nets of
    # different clocks, or of several, are taken as meeting at any time.
    def meet(self, first, second):
        clocks, early, late = first
        other_clocks, other_early, other_late = second
        if len(clocks) != 1 or clocks != other_clocks:
            return True
        period = self.periods[clocks[0]]
        if late - early >= period or other_late - other_early >= period:
            return True
        shift = (other_early - early) % period
        # The second window starts 'shift' after the first one's start
        return shift <= late - early or shift + (other_late - other_early) >= period


# ---------------------------------------------------------------------------
# Rewrite
# ---------------------------------------------------------------------------
def number(value):
    return f"{value:.6g}"


def rewrite_one(job):
    """Rewrites one SPEF for one instance with every factor; returns its figures."""
    spef_path, instance, outputs, factor_list, windows_path, pairs_path, extras, boundary = job
    windows = Windows(windows_path)
    spef = coupling_share.Spef(spef_path, neighbours=False)
    prefix = f"{instance}/" if instance else ""

    def timer_name(token):
        return prefix + plain(spef.name(token))

    missing = 0
    for token in spef.nets:
        if timer_name(token) not in windows.nets:
            missing += 1
    if missing > 0.01 * len(spef.nets):
        example = next(timer_name(token) for token in spef.nets if timer_name(token) not in windows.nets)
        fail_run(f"{spef_path}: {missing} of {len(spef.nets)} nets have no timing window, for example {example}")

    # Which coupling capacitors of each net meet their neighbour's window
    handles = [open(path, "w") for path in outputs]
    figures = {"pairs": 0, "met": 0, "quiet": 0, "met_ff": 0.0, "apart_ff": 0.0, "unresolved": 0, "covered": 0}
    probe = None
    pairs = {} if pairs_path else None
    opener = gzip.open if str(spef_path).endswith(".gz") else open
    block = None
    with opener(spef_path, "rt") as handle:
        for line in handle:
            fields = line.split()
            if block is None:
                if fields and fields[0] == "*D_NET":
                    block = {"token": fields[1], "lines": [line], "ground": 0.0,
                             "met": 0.0, "apart": 0.0, "neighbours": {}, "own": None, "index": 0,
                             "extra": extras.get(timer_name(fields[1]), 0.0), "boundary": False}
                    block["window"] = windows.nets.get(timer_name(fields[1]))
                    section = None
                else:
                    for out in handles:
                        out.write(line)
                continue
            key = fields[0] if fields else ""
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            # In flat timing a net through a partition's port is one net with
            # the wires of both files, which its probe sum would not see.
            if section == "*CONN" and boundary is not None and len(fields) > 1:
                if key == "*P" and instance:
                    block["boundary"] = True
                elif key == "*I" and not instance and plain(spef.name(fields[1].rsplit(":", 1)[0])) in boundary:
                    block["boundary"] = True
            if key == "*END":
                block["lines"].append(line)
                if block["extra"] and block["own"] is None:
                    fail_run(f"{spef_path}: net {timer_name(block['token'])} has no node of its own for its cover")
                figures["covered"] += 1 if block["extra"] else 0
                write_block(block, handles, factor_list, spef.scale)
                met_ff = block["met"]
                name = timer_name(block["token"])
                # A covered net carries its cover on top, which the probe's
                # sum leaves out.
                if not block["extra"] and not block["boundary"] and (probe is None or met_ff > probe[2]):
                    probe = (name, block["ground"], met_ff, block["apart"])
                if pairs is not None and block["neighbours"]:
                    ranked = sorted(block["neighbours"].items(), key=lambda item: -item[1][0])[:3]
                    pairs[name] = ranked
                block = None
                continue
            if section == "*CAP" and fields and fields[0].isdigit():
                block["index"] = max(block["index"], int(fields[0]))
            if section == "*CAP" and len(fields) == 4:
                own, other = (fields[1], fields[2]) if spef.owns(block["token"], fields[1]) else (fields[2], fields[1])
                value = coupling_share.first_value(fields[3]) * spef.scale
                other_net = spef.net_of(other)
                figures["pairs"] += 1
                meets = False
                if other_net is None:
                    figures["unresolved"] += 1
                    # A node outside the file's nets: its neighbour is unknown
                    # and is taken as switching with it.
                    meets = block["window"] is not None
                else:
                    other_window = windows.nets.get(timer_name(other_net))
                    if other_window is None or block["window"] is None:
                        figures["quiet"] += 1
                    else:
                        meets = windows.meet(block["window"], other_window)
                if meets:
                    figures["met"] += 1
                    figures["met_ff"] += value
                    block["met"] += value
                else:
                    figures["apart_ff"] += value
                    block["apart"] += value
                if pairs is not None:
                    label = timer_name(other_net) if other_net else "?" + other
                    total, met = block["neighbours"].get(label, (0.0, False))
                    block["neighbours"][label] = (total + value, met or meets)
                fields[0:4] = [fields[0], own, "MET" if meets else "APART", fields[3]]
                block["lines"].append(fields)
            elif section == "*CAP" and len(fields) == 3:
                block["ground"] += coupling_share.first_value(fields[2]) * spef.scale
                if block["own"] is None and spef.owns(block["token"], fields[1]):
                    block["own"] = fields[1]
                block["lines"].append(line)
            else:
                block["lines"].append(line)
    for out in handles:
        out.close()
    if block is not None:
        fail_run(f"{spef_path}: the last net has no *END")
    if figures["pairs"] == 0:
        fail_run(f"{spef_path} holds no coupling capacitance")
    if probe is None:
        fail_run(f"{spef_path}: no net without a cover or a partition port to probe")
    if figures["unresolved"] > 0.001 * figures["pairs"]:
        fail_run(f"{spef_path}: {figures['unresolved']} coupling nodes belong to no net of the file")
    if pairs is not None:
        with open(pairs_path, "w") as out:
            out.write("# net\tneighbour:fF:meets ...\n")
            for name, ranked in pairs.items():
                out.write(name + "\t" + " ".join(f"{other}:{ff:.4f}:{'yes' if met else 'no'}"
                                                 for other, (ff, met) in ranked) + "\n")
    figures["missing"] = missing
    figures["nets"] = len(spef.nets)
    figures["probe"] = probe
    figures["spef"] = str(spef_path)
    figures["instance"] = instance
    return figures


def write_block(block, handles, factor_list, scale):
    """Writes one *D_NET with the coupling grounded by each factor.

    A net's cover (fF of coupling to wires that no extraction of this file
    sees) is added at its first own node with each factor other than 1,
    which keeps the file of factor 1 equal to the original."""
    for out, factor in zip(handles, factor_list):
        extra = factor * block["extra"] if factor != 1 else 0.0
        total = block["ground"] + factor * block["met"] + block["apart"] + extra
        for line in block["lines"]:
            if isinstance(line, list):
                index, own, meets, value = line
                grounded = coupling_share.first_value(value) * (factor if meets == "MET" else 1.0)
                out.write(f"{index} {own} {number(grounded)}\n")
            elif line.startswith("*D_NET"):
                head = line.split()
                out.write(f"*D_NET {head[1]} {number(total / scale)}\n")
            elif line.startswith("*RES") and extra:
                out.write(f"{block['index'] + 1} {block['own']} {number(extra / scale)}\n")
                out.write(line)
            else:
                out.write(line)


def rewrite(args):
    jobs = []
    factor_list = [float(value) for value in args.factor]
    extras = {}
    if args.cover:
        try:
            for line in Path(args.cover).read_text().splitlines():
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 3 or fields[0] != "cover":
                    fail_run(f"{args.cover}: unparsed line: {line[:80]}")
                extras[fields[1]] = float(fields[2])
        except (OSError, ValueError) as error:
            fail_run(f"{args.cover}: {error}")
    for item in args.spef:
        parts = item.split("=")
        if len(parts) != 3:
            fail_run(f"--spef {item}: INSTANCE=IN=OUT_STEM wanted (INSTANCE empty for the level itself)")
        instance, source, stem = parts
        if not Path(source).is_file():
            fail_run(f"no SPEF at {source}")
        outputs = [f"{stem}.x{value:g}.spef" for value in factor_list]
        pairs = f"{stem}.pairs.tsv" if args.pairs else None
        boundary = set(args.boundary) if args.boundary else None
        jobs.append((source, instance, outputs, factor_list, args.windows, pairs, extras if not instance else {},
                     boundary))
    try:
        with ProcessPoolExecutor(max_workers=min(len(jobs), args.jobs)) as pool:
            results = list(pool.map(rewrite_one, jobs))
    except BrokenProcessPool:
        fail_run("a rewrite of one of the files stopped (its error is above)")
    for figures in results:
        net, ground, met, apart = figures["probe"]
        print(f"windows {figures['instance'] or '-'} {figures['spef']}: pairs {figures['pairs']} met {figures['met']}"
              f" quiet {figures['quiet']} met_ff {figures['met_ff'] / 2:.6g} apart_ff {figures['apart_ff'] / 2:.6g}"
              f" unwindowed_nets {figures['missing']} of {figures['nets']} covered {figures['covered']}")
        print(f"probe {net} ground_ff {ground:.6g} met_ff {met:.6g} apart_ff {apart:.6g}")


# ---------------------------------------------------------------------------
# Victims
# ---------------------------------------------------------------------------
def victims(args):
    defs = {}
    for item in args.def_file:
        scope, _, path = item.rpartition("=")
        defs[scope] = path
    if "" not in defs:
        fail_run("no DEF for the level itself (--def FILE)")
    neighbours = {}
    pair_files = list(args.pairs)
    if args.pairs_dir:
        pair_files += sorted(str(path) for path in Path(args.pairs_dir).glob("*.pairs.tsv"))
    if not pair_files:
        fail_run("no neighbour table (--pairs or --pairs-dir)")
    for path in pair_files:
        try:
            for line in Path(path).read_text().splitlines():
                if line.startswith("#") or not line.strip():
                    continue
                name, _, rest = line.partition("\t")
                neighbours[name] = rest
        except OSError as error:
            fail_run(str(error))
    rows = []
    try:
        lines = Path(args.victims).read_text().splitlines()
    except OSError as error:
        fail_run(str(error))
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail_run(f"{args.victims}: unparsed line: {line[:80]}")
        rows.append(fields)
    if not rows:
        fail_run(f"{args.victims} names no victim")

    wanted = {}
    for fields in rows:
        scope, _, local = fields[0].partition("/")
        if local and scope in defs:
            wanted.setdefault(scope, set()).add(plain(local))
        else:
            wanted.setdefault("", set()).add(plain(fields[0]))
    routes = {scope: DefRoutes(defs[scope], names) for scope, names in wanted.items()}

    out = [f"Victims with the largest crosstalk delay ({args.label})", "",
           f"{'net':36} {'xtalk ps':>8} {'paths':>5} {'total fF':>8}  {'length um: by layer':30} "
           "largest neighbours (fF, windows meet)"]
    unrouted = 0
    for net, delta, paths, total in rows:
        scope, _, local = net.partition("/")
        scope, local = (scope, local) if local and scope in defs else ("", net)
        layers = routes[scope].lengths.get(plain(local))
        if not layers:
            unrouted += 1
            layout = "no route in the DEF"
        else:
            layout = f"{sum(layers.values()):6.1f}: " + " ".join(
                f"{name} {value:.0f}" for name, value in sorted(layers.items(), key=lambda item: -item[1])
                if value >= 0.5)
        out.append(f"{net:36} {float(delta):8.2f} {paths:>5} {total:>8}  {layout:30} {neighbours.get(net, '-')}")
    if unrouted > len(rows) // 2:
        fail_run(f"{unrouted} of {len(rows)} victims have no route in the DEF")
    text = "\n".join(out) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")


class DefRoutes:
    """Routed length by layer of the named nets of one DEF, in um."""

    def __init__(self, path, wanted):
        self.path = Path(path)
        self.lengths = {}
        self.scale = None
        try:
            self.read(wanted)
        except (OSError, EOFError, UnicodeDecodeError, ValueError) as error:
            fail_run(f"{self.path}: {error}")
        if self.scale is None:
            fail_run(f"{self.path} has no UNITS DISTANCE MICRONS line")

    def read(self, wanted):
        opener = gzip.open if self.path.suffix == ".gz" else open
        in_nets = False
        net = None
        with opener(self.path, "rt") as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                    self.scale = float(fields[3])
                elif fields[0] == "NETS":
                    in_nets = True
                elif fields[:2] == ["END", "NETS"]:
                    break
                elif in_nets and fields[0] == "-":
                    name = plain(fields[1])
                    net = self.lengths.setdefault(name, {}) if name in wanted else None
                elif net is not None and fields[0] in ("+", "NEW"):
                    self.segments(fields, net)

    def segments(self, fields, net):
        """Adds the lengths of one routing line."""
        for layer, (x0, y0), (x1, y1) in route_segments(fields, self.scale):
            net[layer] = net.get(layer, 0.0) + abs(x1 - x0) + abs(y1 - y0)


def route_segments(fields, scale):
    """The wire segments of one DEF routing line, [+ ROUTED|NEW] LAYER ( x y )
    ( x * ) ..., as (layer, start, end) in um. A via or a patch (RECT) adds
    no segment."""
    position = 1
    if fields[0] == "+":
        if len(fields) < 3 or fields[1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return []
        position = 2
    layer = fields[position]
    position += 1
    segments = []
    last = None
    while position < len(fields):
        token = fields[position]
        if token == "(":
            close = fields.index(")", position)
            point = fields[position + 1:close]
            if len(point) < 2 or ("*" in point[:2] and last is None):
                raise ValueError(f"unparsed point in: {' '.join(fields)[:80]}")
            x = last[0] if point[0] == "*" else float(point[0]) / scale
            y = last[1] if point[1] == "*" else float(point[1]) / scale
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            position = close + 1
        elif token == "RECT":
            position = fields.index(")", position) + 1
            last = None
        else:
            position += 1
    return segments


# ---------------------------------------------------------------------------
# Cover: the top's wires over partitions
# ---------------------------------------------------------------------------
# The top is extracted with each partition as its abstract, which blocks the
# layers that the partition routes on, and the partition without the top's
# wires. Neither extraction sees the coupling between a top wire over a
# partition and the partition's wires under it. Each top net's length over
# the partitions on the layers that the abstract leaves open is found here,
# and its cover is that length times a capacitance per um, which the
# rewrite adds to the net with the check's factor.
def cover(args):
    size = None
    blocked = set()
    in_obs = False
    try:
        for line in Path(args.lef).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SIZE" and len(fields) >= 4 and size is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "OBS":
                in_obs = True
            elif in_obs and fields[0] == "END":
                in_obs = False
            elif in_obs and fields[0] == "LAYER":
                blocked.add(fields[1])
    except (OSError, ValueError) as error:
        fail_run(f"{args.lef}: {error}")
    if size is None or not blocked:
        fail_run(f"{args.lef} gives no SIZE or no obstruction")

    boxes = []
    scale = None
    wanted = set(args.partitions)
    lengths = {}
    in_nets = False
    in_components = False
    net = None
    try:
        handle = open(args.def_file)
    except OSError as error:
        fail_run(str(error))
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(fields[3])
            elif fields[0] == "COMPONENTS":
                in_components = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and fields[0] == "-" and fields[1] in wanted:
                if "(" not in fields:
                    fail_run(f"{args.def_file}: partition {fields[1]} has no place")
                at = fields.index("(")
                x, y = float(fields[at + 1]) / scale, float(fields[at + 2]) / scale
                orient = fields[at + 4] if len(fields) > at + 4 else "N"
                width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
                boxes.append((fields[1], x, y, x + width, y + height))
            elif fields[0] == "NETS":
                in_nets = True
            elif fields[:2] == ["END", "NETS"]:
                break
            elif in_nets and fields[0] == "-":
                net = plain(fields[1])
            elif in_nets and net is not None and fields[0] in ("+", "NEW"):
                over_length(fields, scale, blocked, boxes, lengths, net)
    if len(boxes) != len(wanted):
        fail_run(f"{args.def_file}: {len(boxes)} of the {len(wanted)} partitions placed")
    total = sum(lengths.values())
    print(f"# cover: {len(lengths)} nets over {len(boxes)} partitions, {total:.1f} um on layers other than"
          f" {' '.join(sorted(blocked))}, {args.ff_per_um:g} fF a um")
    for name, length in sorted(lengths.items(), key=lambda item: -item[1]):
        print(f"cover {name} {length * args.ff_per_um:.5f}")
        print(f"# {name} {length:.2f} um")


def over_length(fields, scale, blocked, boxes, lengths, net):
    for layer, (x0, y0), (x1, y1) in route_segments(fields, scale):
        if layer in blocked:
            continue
        for _, left, bottom, right, top in boxes:
            if y0 == y1 and bottom <= y0 <= top:
                inside = min(max(x0, x1), right) - max(min(x0, x1), left)
            elif x0 == x1 and left <= x0 <= right:
                inside = min(max(y0, y1), top) - max(min(y0, y1), bottom)
            else:
                inside = 0.0
            if inside > 0:
                lengths[net] = lengths.get(net, 0.0) + inside


def main():
    parser = argparse.ArgumentParser(description="Coupling by timing windows, and the victims' routes")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rewrite", help="SPEF with coupling grounded by window factors")
    command.add_argument("--windows", required=True, help="the timing windows of the session")
    command.add_argument("--spef", action="append", required=True,
                         help="INSTANCE=IN=OUT_STEM; INSTANCE empty for the level itself")
    command.add_argument("--factor", action="append", required=True, help="factor where windows meet")
    command.add_argument("--pairs", action="store_true", help="write each net's largest neighbours")
    command.add_argument("--cover", help="the cover of the top's nets over partitions (subcommand cover)")
    command.add_argument("--boundary", nargs="*", help="flat timing: the partition instances, whose port nets"
                         " are not taken as probes")
    command.add_argument("--jobs", type=int, default=5)
    command.set_defaults(run=rewrite)

    command = commands.add_parser("victims", help="length, layers and neighbours of the victims")
    command.add_argument("victims", help="the check's table of victims")
    command.add_argument("--def", dest="def_file", action="append", default=[],
                         help="[INSTANCE=]DEF, the level's own without INSTANCE")
    command.add_argument("--pairs", action="append", default=[], help="neighbour tables of the rewrite")
    command.add_argument("--pairs-dir", help="folder of the rewrite's neighbour tables")
    command.add_argument("--label", default="")
    command.add_argument("--report")
    command.set_defaults(run=victims)

    command = commands.add_parser("cover", help="the top's nets over partitions, with their cover in fF")
    command.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    command.add_argument("--lef", required=True, help="the partition's abstract")
    command.add_argument("--partitions", nargs="+", required=True)
    command.add_argument("--ff-per-um", type=float, required=True)
    command.set_defaults(run=cover)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

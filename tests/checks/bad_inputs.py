#!/usr/bin/env python3
# ===========================================================================
# bad_inputs.py : faulty copies of good layout check inputs
# ===========================================================================

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

KIT_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")


# ---------------------------------------------------------------------------
# DEF editing
# ---------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")

    def write(self, path):
        Path(path).write_text("\n".join(self.lines))

    def section(self, name):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(name + " "))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith("END " + name))
        return start + 1, end

    def die(self):
        for line in self.lines:
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return [int(value) for value in match.groups()]
        raise ValueError("no DIEAREA")

    def set_die(self, x2, y2):
        for i, line in enumerate(self.lines):
            if line.startswith("DIEAREA"):
                self.lines[i] = f"DIEAREA ( 0 0 ) ( {x2} {y2} ) ;"

    # Net statements as (first line, last line) pairs
    def nets(self):
        start, end = self.section("NETS")
        first = None
        for i in range(start, end):
            if first is None and self.lines[i].lstrip().startswith("- "):
                first = i
            if first is not None and self.lines[i].rstrip().endswith(";"):
                yield first, i
                first = None

    def net_with(self, text):
        for first, last in self.nets():
            if any(text in self.lines[i] for i in range(first, last + 1)):
                return first, last
        raise ValueError(f"no net holds {text}")

    # Adds routing to the net that holds a connection
    def add_route(self, connection, route):
        first, last = self.net_with(connection)
        self.lines[last] = re.sub(r"\s*;\s*$", f"\n      + ROUTED {route} ;", self.lines[last])

    # Moves an instance pin from its net to the net of a port
    def move_pin(self, inst, pin, port):
        connection = f"( {inst} {pin} )"
        first, last = self.net_with(connection)
        for i in range(first, last + 1):
            self.lines[i] = self.lines[i].replace(connection + " ", "").replace(connection, "")
        first, _ = self.net_with(f"( PIN {port} )")
        self.lines[first] = self.lines[first].replace(f"( PIN {port} )", f"( PIN {port} ) {connection}", 1)


def lef_macros(path):
    return set(re.findall(r"^MACRO (\S+)", path.read_text(), re.M))


# ---------------------------------------------------------------------------
# Chain files
# ---------------------------------------------------------------------------
def read_chains(path):
    chains = []
    for line in Path(path).read_text().split("\n"):
        if line.startswith("chain "):
            chains.append([line, []])
        elif chains and line.strip():
            chains[-1][1].append(line)
        elif not chains:
            chains.append([None, [line]])
    return chains


def write_chains(chains, path):
    lines = []
    for header, cells in chains:
        if header is not None:
            lines.append(header)
        lines.extend(cells)
    Path(path).write_text("\n".join(lines) + "\n")


def cell_fields(line):
    return line.split()


# ---------------------------------------------------------------------------
# SPEF editing
# ---------------------------------------------------------------------------
# Each net of a SPEF through an edit of its coupling capacitors: the edit
# takes the value and returns the new one, or None to drop the capacitor.
# The net's *D_NET total follows the change.
def edit_coupling(source, target, edit):
    with open(source) as reading, open(target, "w") as writing:
        net = []
        for line in reading:
            if line.startswith("*D_NET "):
                net = [line]
                continue
            if not net:
                writing.write(line)
                continue
            net.append(line)
            if line.startswith("*END"):
                writing.write("".join(edited_net(net, edit)))
                net = []


def edited_net(lines, edit):
    head = lines[0].split()
    change = 0.0
    section = None
    out = []
    for line in lines[1:]:
        fields = line.split()
        if line.startswith("*"):
            section = fields[0]
        elif section == "*CAP" and len(fields) == 4:
            value = float(fields[3])
            changed = edit(value)
            if changed is None:
                change -= value
                continue
            change += changed - value
            line = f"{fields[0]} {fields[1]} {fields[2]} {changed:.6g}\n"
        out.append(line)
    return [f"*D_NET {head[1]} {float(head[2]) + change:.6g}\n"] + out


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Faulty copies of good check inputs")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/bad")
    parser.add_argument("--only", choices=["crosstalk"], help="the crosstalk cases alone, which need a routed build only")
    args = parser.parse_args()

    build = Path(args.build)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    part_def = build / "sce_part/pnr/6_detail_place.def"
    part_floorplan = build / "sce_part/pnr/1_floorplan.def"
    top_def = build / "sce_top/pnr/6_detail_place.def"
    top_chains = build / "sce_top/scan/chains.txt"
    placed = build / "checks/placed"
    report = build / "signoff/early_sce_part/report.json"
    routed_spef = build / "signoff/sce_part/parasitics/SS.spef"
    needed = [routed_spef, build / "signoff/sce_part/layout/final.def"] if args.only else [part_def, part_floorplan, top_def, top_chains, report,
                                               placed / "sce_top/parasitics/SS.spef", routed_spef]
    for path in needed:
        if not path.is_file():
            sys.exit(f"bad_inputs: no good input at {path}")

    cases = []

    # Each case runs one make target and must end as expected, with the
    # pattern in its output. The layout checks read the placed levels.
    targets = {"part": "check-layout", "top": "check-layout", "ir": "ir-sum", "flat": "flat-timing",
               "xtalk": "crosstalk-bound", "xwin": "crosstalk-windows", "channel": "channel-cells"}
    placed_layout = dict(CHECK_PART_DEF=part_def, CHECK_TOP_DEF=top_def)

    def case(name, pattern, expect="fail", **variables):
        target = targets[name.split("_")[0]]
        if target == "check-layout":
            variables = {**placed_layout, **variables}
        if target == "flat-timing":
            variables = {**variables, "FLAT_OUT": out / name}
        if target.startswith("crosstalk"):
            variables = {**variables, "XTALK_OUT": out / name}
        cases.append((name, target, expect, pattern, " ".join(f"{key}={value}" for key, value in variables.items())))

    crosstalk_cases(case, out, routed_spef)
    window_cases(case, out, routed_spef, build / "signoff/sce_part/layout/final.def")
    if args.only:
        write_cases(cases, out)
        return

    # Cell mix: two cells in five become SLVT where the kit has the cell.
    slvt = lef_macros(KIT_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef")
    layout = Def(part_def)
    start, end = layout.section("COMPONENTS")
    logic = 0
    for i in range(start, end):
        match = re.match(r"(\s*- \S+ )(\S+)_ASAP7_75t_(R|L)( .*)", layout.lines[i])
        if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            logic += 1
            if logic % 5 < 2 and f"{match.group(2)}_ASAP7_75t_SL" in slvt:
                layout.lines[i] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
    layout.write(out / "part_slvt.def")
    case("part_slvt", r"^FAIL  SLVT share", CHECK_PART_DEF=out / "part_slvt.def")

    # Partition corner: a cell moved into it, and a wire across it
    layout = Def(part_def)
    x1, y1, x2, y2 = layout.die()
    start, end = layout.section("COMPONENTS")
    for i in range(start, end):
        match = re.match(r"(\s*- \S+ INVx\S+ \+ PLACED \( )\d+ \d+( \) \S+ ;)", layout.lines[i])
        if match:
            layout.lines[i] = f"{match.group(1)}{x1 + 10000} {y2 - 12150}{match.group(2)}"
            break
    layout.write(out / "part_corner_cell.def")
    case("part_corner_cell", r"^FAIL  corner cells", CHECK_PART_DEF=out / "part_corner_cell.def")

    layout = Def(part_def)
    first, _ = next(layout.nets())
    pin = re.search(r"\( (\S+ \S+) \)", layout.lines[first]).group(1)
    layout.add_route(f"( {pin} )", f"M3 ( {x1 + 20016} {y2 - 40000} ) ( * {y2 - 5000} ) VIA23 NEW M2 ( {x1 + 20016} {y2 - 5000} ) ( {x1 + 30000} * )")
    layout.write(out / "part_corner_wire.def")
    case("part_corner_wire", r"^FAIL  corner wires", CHECK_PART_DEF=out / "part_corner_wire.def")

    # Top: an M7 wire over the corner of u_part1, the north-east partition
    layout = Def(top_def)
    component = next(line for line in layout.lines if re.match(r"\s*- u_part1 sce_part ", line))
    px, py = (int(value) for value in re.search(r"\( (\d+) (\d+) \)", component).groups())
    lef_size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", (build / "sce_part/views/sce_part.lef").read_text())
    width, height = (round(float(value) * 1000) for value in lef_size.groups())
    first, _ = next(layout.nets())
    pin = re.search(r"\( (\S+ \S+) \)", layout.lines[first]).group(1)
    layout.add_route(f"( {pin} )", f"M7 ( {px + width - 40000} {py + height - 12000} ) ( {px + width - 5000} * )")
    layout.write(out / "top_corner_wire.def")
    case("top_corner_wire", r"^FAIL  u_part1 corner wires", CHECK_TOP_DEF=out / "top_corner_wire.def")

    # Scan: a core_clk flop in the middle of a segment clocked by fab_clk
    chains = read_chains(top_chains)
    cells = [cell_fields(line) for line in chains[2][1]]
    middle = next(i for i in range(1, len(cells) - 1)
                  if all(cells[j][1] == "flop" and cells[j][3] == "core_clk" for j in (i - 1, i, i + 1)))
    layout = Def(top_def)
    layout.move_pin(cells[middle][4], "CLK", "fab_clk")
    layout.write(out / "top_flop_clock.def")
    case("top_flop_clock", r"^FAIL  crossings", CHECK_TOP_DEF=out / "top_flop_clock.def")

    # Scan: a lockup latch of a fab_clk to core_clk crossing on the capturing clock
    latch = next(fields[4] for fields in cells if fields[1] == "lockup" and fields[3] == "fab_clk")
    layout = Def(top_def)
    layout.move_pin(latch, "CLK", "core_clk")
    layout.write(out / "top_lockup_clock.def")
    case("top_lockup_clock", r"^FAIL  lockup latches", CHECK_TOP_DEF=out / "top_lockup_clock.def")

    # Scan: a flop left out of a chain, with the header kept
    chains = read_chains(top_chains)
    chains[4][1] = [line for i, line in enumerate(chains[4][1]) if i != 10]
    write_chains(chains, out / "top_chain_count.txt")
    case("top_chain_count", r"^FAIL  chain counts", CHECK_TOP_CHAINS=out / "top_chain_count.txt")

    # Scan: a synchronizer's first stage moved to the end of its clock segment
    chains = read_chains(top_chains)
    done = False
    for header, lines in chains:
        if header is None:
            continue
        cells = [cell_fields(line) for line in lines]
        for i, fields in enumerate(cells):
            if fields[1] != "lockup" or i + 1 >= len(cells) or cells[i + 1][3] == fields[3] or cells[i + 1][1] == "block":
                continue
            segment = [j for j in range(i) if cells[j][1] == "flop" and cells[j][3] == fields[3]]
            stage1 = [j for j in segment if "stage1_q" in cells[j][4]]
            if stage1 and cells[i - 1][1] == "flop" and stage1[0] != i - 1:
                j = stage1[0]
                lines[j], lines[i - 1] = (lines[j].replace(cells[j][4], cells[i - 1][4]),
                                          lines[i - 1].replace(cells[i - 1][4], cells[j][4]))
                done = True
                break
        if done:
            break
    if not done:
        sys.exit("bad_inputs: no synchronizer flop ahead of a clock crossing")
    write_chains(chains, out / "top_crossing_end.txt")
    moved = re.escape(cells[j][4])
    case("top_crossing_end", rf"^FAIL  crossing ends .*{moved}", CHECK_TOP_CHAINS=out / "top_crossing_end.txt")

    # Outline: 3.3% over 1.4:1, which the floorplan check's 0.05 still
    # allows, and a floorplan 5% wider and taller
    layout = Def(part_def)
    x1, y1, x2, y2 = layout.die()
    layout.set_die(x2, round(x2 * 1.4 * 1.033))
    layout.write(out / "part_aspect.def")
    case("part_aspect", r"^FAIL  aspect", CHECK_PART_DEF=out / "part_aspect.def")

    layout = Def(part_floorplan)
    x1, y1, x2, y2 = layout.die()
    layout.set_die(round(x2 * 1.05), round(y2 * 1.05))
    layout.write(out / "part_start.def")
    case("part_start", r"^FAIL  start utilization", CHECK_PART_FLOORPLAN=out / "part_start.def")

    # IR: reports of both levels, from an early report with the figures added
    frame = json.loads(report.read_text())

    def ir_report(name, level, drop):
        copy = json.loads(json.dumps(frame))
        copy.update(top=level, name=level, early=False, verdict="PASS")
        copy["checks"]["ir"] = {"status": "pass", "items": [], "figures": {}, "notes": []}
        if drop is not None:
            copy["figures"]["ir_drop_pct"] = drop
            copy["checks"]["ir"]["figures"]["ir_drop_pct"] = drop
        path = out / f"{name}.json"
        path.write_text(json.dumps(copy, indent=1))
        return path

    good_part = ir_report("ir_part_good", "sce_part", 0.3)
    good_top = ir_report("ir_top_good", "sce_top", 2.05)
    case("ir_good", r"^IR PASSED", IR_PART_REPORT=good_part, IR_TOP_REPORT=good_top, expect="pass")
    case("ir_over", r"^IR FAILED", IR_PART_REPORT=ir_report("ir_part_over", "sce_part", 0.4), IR_TOP_REPORT=good_top)
    # Sign-off writes a figure as an object that holds it under 'value'
    figure = {"value": 2.05, "recorded": False, "scale": None}
    case("ir_object", r"^IR PASSED", IR_PART_REPORT=good_part,
         IR_TOP_REPORT=ir_report("ir_top_object", "sce_top", figure), expect="pass")
    case("ir_object_over", r"^IR FAILED", IR_PART_REPORT=good_part,
         IR_TOP_REPORT=ir_report("ir_top_object_over", "sce_top", {**figure, "value": 2.15}))
    case("ir_no_figure", r"^IR ERROR: .* has no ir_drop_pct",
         IR_PART_REPORT=good_part, IR_TOP_REPORT=ir_report("ir_top_none", "sce_top", None))
    case("ir_no_report", r"^IR ERROR: .*No such file", IR_PART_REPORT=good_part, IR_TOP_REPORT=out / "missing.json")

    # Channel cells: the placed top and a DEF without its partitions
    case("channel_good", r"^horizontal channel .*: [0-9]+ cells", CHANNEL_DEF=top_def, expect="pass")
    unplaced = out / "channel_unplaced.def"
    unplaced.write_text(re.sub(r"(- u_part[0-9]+ sce_part) \+ [A-Z]+ \( [-0-9]+ [-0-9]+ \) \w+", r"\1",
                               top_def.read_text()))
    case("channel_unplaced", r"^CHANNEL ERROR: .*partition u_part0 has no place", CHANNEL_DEF=unplaced)

    # Flat timing: missing views, a partition SPEF that is not the partition's,
    # and a hold miss from a raised hold uncertainty in a mode that holds
    placed_top = placed / "sce_top"
    placed_part = placed / "sce_part"
    flat = dict(TOP_SIGNOFF_RUN=placed_top, PART_SIGNOFF_RUN=placed_part, FLAT_CLOCKS="ideal",
                FLAT_MODES="shift", FLAT_CORNERS="FF")
    case("flat_no_spef", r"FLAT ERROR: no partition parasitics", **{**flat, "FLAT_PART_SPEF_DIR": out / "none"})
    case("flat_no_netlist", r"FLAT ERROR: no top netlist", **{**flat, "FLAT_TOP_NETLIST": out / "none/final.v"})
    case("flat_wrong_spef", r"FLAT ERROR: .* holds parasitics of 'sce_top', not sce_part",
         **{**flat, "FLAT_PART_SPEF_DIR": placed_top / "parasitics"})

    (out / "renamed").mkdir()
    spef = (placed_part / "parasitics/FF.spef").read_text()
    (out / "renamed/FF.spef").write_text(spef.replace("\n*D_NET ", "\n*D_NET gone_"))
    case("flat_bare_spef", r"FLAT ERROR: .* nets have no parasitics", **{**flat, "FLAT_PART_SPEF_DIR": out / "renamed"})

    (out / "hold.sdc").write_text("set_clock_uncertainty -hold 400.0 [all_clocks]\n")
    config = Path("signoff/sce_top.toml").read_text()
    config = config.replace('sdc  = ["constraints/sce_top.func.sdc", "constraints/sce_top.scan.sdc"]',
                            f'sdc  = ["constraints/sce_top.func.sdc", "constraints/sce_top.scan.sdc", "{out / "hold.sdc"}"]')
    if str(out / "hold.sdc") not in config:
        sys.exit("bad_inputs: no func mode in signoff/sce_top.toml")
    (out / "sce_top.toml").write_text(config)
    case("flat_hold", r"^func +FF .*FAIL$", **{**flat, "FLAT_MODES": "func", "FLAT_CONFIG": out / "sce_top.toml"})

    write_cases(cases, out)


def write_cases(cases, out):
    with open(out / "cases.tsv", "w") as handle:
        for row in cases:
            handle.write("\t".join(row) + "\n")
    print(f"bad_inputs: {len(cases)} cases in {out}")


# Crosstalk: the routed partition at SS in func, its SPEF without coupling,
# with the coupling 20 times over, with a broken line, with every second
# net left out or with every net renamed, and a timer that ends with 1 and
# no verdict. A miss fails unless a pending row names it. Hold at FF with
# the coupling taken once, as in sign-off, must pass.
def crosstalk_cases(case, out, routed_spef):
    (out / "pending_none").write_text("")
    (out / "pending_listed").write_text("crosstalk-bound      case row: the bound is missed on purpose\n")
    xtalk = dict(XTALK_LEVELS="sce_part", XTALK_MODES="func", XTALK_CORNERS="SS", XTALK_NOMINAL="no",
                 XTALK_PENDING=out / "pending_none")

    def spef_copy(name, edit):
        (out / name).mkdir()
        edit_coupling(routed_spef, out / name / "SS.spef", edit)
        return {**xtalk, "XTALK_PART_SPEF_DIR": out / name}

    case("xtalk_no_coupling", r"XTALK ERROR: coupling summary .* holds no coupling capacitance",
         **spef_copy("uncoupled", lambda value: None))
    scaled = spef_copy("scaled", lambda value: 20 * value)
    case("xtalk_scaled", r"^sce_part +func +SS +setup .* FAIL", **scaled)
    case("xtalk_scaled_open", r"^  open: sce_part func SS: setup bound", expect="pass",
         **{**scaled, "XTALK_PENDING": out / "pending_listed"})
    case("xtalk_no_spef", r"XTALK ERROR: no parasitics of sce_part", **{**xtalk, "XTALK_PART_SPEF_DIR": out / "none"})

    (out / "garbled").mkdir()
    spef = routed_spef.read_text()
    at = spef.index("\n*CAP\n") + len("\n*CAP\n")
    (out / "garbled/SS.spef").write_text(spef[:at] + "1 2 3 4 5\n" + spef[at:])
    case("xtalk_garbled", r"COUPLING ERROR: .*unparsed line", **{**xtalk, "XTALK_PART_SPEF_DIR": out / "garbled"})

    (out / "halved").mkdir()
    nets = spef.split("\n*D_NET ")
    (out / "halved/SS.spef").write_text("\n*D_NET ".join(nets[:1] + nets[2::2]))
    case("xtalk_bare_spef", r"XTALK ERROR: .* nets have no parasitics", **{**xtalk, "XTALK_PART_SPEF_DIR": out / "halved"})

    # The timer crashes on coupling capacitors of a net that the netlist
    # lacks once it keeps them, here with every net renamed.
    (out / "unnamed").mkdir()
    (out / "unnamed/SS.spef").write_text(spef.replace("\n*D_NET *", "\n*D_NET gone_"))
    case("xtalk_crash", r"^sce_part\.func\.SS +ERROR +exit 1[0-9][0-9]: no verdict", **{**xtalk, "XTALK_PART_SPEF_DIR": out / "unnamed"})

    case("xtalk_no_verdict", r"^sce_part\.func\.SS +ERROR +exit 1: no verdict", STA="false",
         **{**xtalk, "XTALK_PENDING": out / "pending_listed"})
    case("xtalk_good", r"^crosstalk: 0 failed", expect="pass", **{**xtalk, "XTALK_CORNERS": "FF", "XTALK_HOLD_FACTOR": "1.0"})


# Windowed crosstalk: the routed partition in func, its SPEF without
# coupling, with every coupling capacitance at zero, at 1e-9 of its value
# (the factor then moves no endpoint), 20 times over, with a broken line,
# missing, with its DEF missing or without nets, a factor of 1, and a timer
# that ends with 1 and no verdict. A miss fails unless a pending row names it. Shift at SS,
# which meets by far, must pass.
def window_cases(case, out, routed_spef, part_def):
    (out / "pending_windows").write_text("crosstalk-windows    case row: the windowed slack is missed on purpose\n")
    xwin = dict(XTALK_LEVELS="sce_part", XTALK_MODES="func", XTALK_CORNERS="SS",
                XTALK_PENDING=out / "pending_none")

    def spef_copy(name, edit):
        (out / name).mkdir()
        edit_coupling(routed_spef, out / name / "SS.spef", edit)
        return {**xwin, "XTALK_PART_SPEF_DIR": out / name}

    case("xwin_no_coupling", r"XTALK ERROR: .*holds no coupling capacitance", **spef_copy("w_uncoupled", lambda value: None))
    case("xwin_zero_coupling", r"XTALK ERROR: the parasitics hold no coupling capacitance",
         **spef_copy("w_zero", lambda value: 0.0))
    case("xwin_no_effect", r"XTALK ERROR: the window factor 2(\.0)? moved none of the",
         **spef_copy("w_tiny", lambda value: 1e-9 * value))
    scaled = spef_copy("w_scaled", lambda value: 20 * value)
    case("xwin_scaled", r"^sce_part +func +SS +setup +2\.0 .* FAIL", **scaled)
    case("xwin_scaled_open", r"^  open: sce_part func SS: windowed setup WNS", expect="pass",
         **{**scaled, "XTALK_PENDING": out / "pending_windows"})
    case("xwin_no_spef", r"XTALK ERROR: no parasitics of sce_part", **{**xwin, "XTALK_PART_SPEF_DIR": out / "none"})
    case("xwin_garbled", r"XTALK ERROR: \S*garbled/SS\.spef: ", **{**xwin, "XTALK_PART_SPEF_DIR": out / "garbled"})
    case("xwin_no_def", r"XTALK ERROR: .*No such file", **{**xwin, "XTALK_PART_DEF": out / "none/final.def"})

    # The partition's DEF with its nets left out: the classes of the worst
    # paths' nets cannot be told.
    (out / "unrouted").mkdir()
    text = part_def.read_text()
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    (out / "unrouted/final.def").write_text(text[:start] + "\nNETS 0 ;" + text[end:])
    case("xwin_unrouted", r"XTALK ERROR: classes: [0-9]+ of the [0-9]+ nets on the worst paths have no route",
         **{**xwin, "XTALK_PART_DEF": out / "unrouted/final.def"})
    case("xwin_unit_factor", r"XTALK ERROR: XTALK_SETUP_FACTOR is 1, a factor other than 1 wanted",
         **{**xwin, "XTALK_WINDOW_SETUP": "1"})
    case("xwin_no_verdict", r"^sce_part\.func\.SS +ERROR +exit 1: no verdict", XTALK_WINDOW_TIMER="false",
         **{**xwin, "XTALK_PENDING": out / "pending_windows"})
    case("xwin_good", r"^crosstalk windows: 0 failed", expect="pass", **{**xwin, "XTALK_MODES": "shift"})


if __name__ == "__main__":
    main()

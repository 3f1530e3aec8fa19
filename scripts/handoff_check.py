#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)\s*;", re.MULTILINE)
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)", re.MULTILINE)
PORT_DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$",
                        re.MULTILINE)
KEPT = re.compile(r"^(create_clock|set_case_analysis|set_driving_cell|set_load|set_timing_derate)\s.*$", re.MULTILINE)


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"missing {path}: {error.strerror}")


def prepare(arguments):
    netlist = read(arguments.netlist)
    start = netlist.find(f"module {arguments.top} ")
    end = netlist.find("endmodule", start)
    if start < 0 or end < 0:
        raise CheckError(f"{arguments.netlist} holds no module {arguments.top}")
    declarations = DECLARATION.findall(netlist[start:end])
    if not declarations:
        raise CheckError(f"no ports in module {arguments.top} of {arguments.netlist}")

    # parent netlist
    names = [name for _, _, name in declarations]
    lines = [f"module {arguments.top}_parent ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {arguments.top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(os.path.join(arguments.out, "parent.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # zero delays on each port's own clock
    # The clocks are timed apart and without uncertainty, so that each port's
    # slack gives its arc. A reset gets a delay on the clock of its
    # synchronizer, because the constraints only bound it.
    sdc = read(arguments.sdc)
    periods = {name: float(period) for name, period in CLOCK.findall(sdc)}
    if not periods:
        raise CheckError(f"no clock in {arguments.sdc}")
    clocks = {}
    for kind, clock, port in PORT_DELAY.findall(sdc):
        if clocks.setdefault(port, (kind, clock)) != (kind, clock):
            raise CheckError(f"{port} has delays on more than one clock in {arguments.sdc}")
    resets = [pair.partition(":") for pair in arguments.resets]
    for port, _, clock in resets:
        if clock not in periods:
            raise CheckError(f"reset {port} names no clock of {arguments.sdc}")
        clocks[port] = ("input", clock)

    kept = [match.group(0) for match in KEPT.finditer(sdc)]
    environment = [line for line in kept if not line.startswith("set_timing_derate")]
    environment.append("set_propagated_clock [all_clocks]")
    if len(periods) > 1:
        environment.append("set_clock_groups -asynchronous " + " ".join(f"-group {{{name}}}" for name in periods))
    derates = [line for line in kept if line.startswith("set_timing_derate")]
    if not derates:
        raise CheckError(f"no derates in {arguments.sdc}")
    delays = [f"set_{kind}_delay 0 -clock {{{clock}}} [get_ports {{{port}}}]"
              for port, (kind, clock) in sorted(clocks.items())]
    if resets:
        delays.append(f"set_false_path -hold -from [get_ports {{{' '.join(port for port, _, _ in resets)}}}]")

    # The view's setup and hold arcs hold the derates of the cells inside,
    # while its clock-to-output arcs take the parent's derate as a cell's
    # delay would. The macros' own derates name cells that the parent lacks.
    view_derates = [line for line in derates if "get_lib_cells" not in line]
    for name, lines in (("ports_flat.sdc", derates), ("ports_view.sdc", view_derates)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(environment + lines + delays) + "\n")
    with open(os.path.join(arguments.out, "port_clocks.txt"), "w") as handle:
        handle.write("".join(f"{port} {clock} {periods[clock]}\n" for port, (_, clock) in sorted(clocks.items())))
    print(f"parent netlist with {len(names)} ports, zero delays on {len(clocks)} ports")
    return 0


def facts(path):
    rows = []
    for line in read(path).splitlines():
        words = line.split()
        if words:
            rows.append(words)
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"cannot read {text!r} as a figure in {where}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"missing {path}: {error.strerror}")
    return digest.hexdigest()


def judged(arguments):
    try:
        report = json.loads(read(arguments.signoff))
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot read {arguments.signoff}: {error}")

    # An input counts as judged when the report holds a file of its name with
    # its contents, wherever the build folder was.
    hashes = {}
    for path, digest in report.get("inputs", {}).items():
        hashes.setdefault(os.path.basename(path), set()).add(digest)
    paths = arguments.inputs + [path for path in arguments.optional_inputs if os.path.basename(path) in hashes]
    stale = [path for path in paths if sha256(path) not in hashes.get(os.path.basename(path), set())]
    unnamed = [path for path in stale if os.path.basename(path) not in hashes]
    other = [path for path in stale if path not in unnamed]
    problems = []
    if other:
        problems.append(f"judged other versions of {' '.join(other)}")
    if unnamed:
        problems.append(f"does not name {' '.join(unnamed)}")
    return report, paths, stale, " and ".join(problems)


# digest of a SPEF without its *DATE line, which every extraction renews
def parasitics_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            head = handle.read(1 << 16)
            digest.update(re.sub(rb"^\*DATE .*$", b"", head, count=1, flags=re.MULTILINE))
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"missing {path}: {error.strerror}")
    return digest.hexdigest()


def sources(arguments):
    report, paths, stale, problems = judged(arguments)
    if stale:
        print(f"the sign-off report {arguments.signoff} {problems}: make signoff must run on this layout first")
        return 1
    if len(arguments.parasitics) != len(arguments.same_as):
        raise CheckError("--parasitics and --same-as must name as many files")
    differ = [path for path, other in zip(arguments.parasitics, arguments.same_as)
              if not os.path.samefile(path, other) and parasitics_digest(path) != parasitics_digest(other)]
    if differ:
        print(f"the parasitics {' '.join(differ)} differ from those handed off: "
              "both sign-off runs must extract this layout")
        return 1
    print(f"sign-off report {arguments.signoff}: verdict {report.get('verdict')}, judged "
          + " ".join(os.path.basename(path) for path in paths)
          + (f", parasitics as handed off at {len(arguments.parasitics)} corners" if arguments.parasitics else ""))
    return 0


class Judge:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        self.lines.append(text)

    def check(self, ok, text):
        if not ok:
            self.failures.append(text)
            self.lines.append(f"FAIL: {text}")
        return ok

    def guarded(self, title, step):
        try:
            step()
        except CheckError as error:
            self.check(False, f"{title}: {error}")
        except (ValueError, IndexError, KeyError) as error:
            self.check(False, f"{title}: cannot read a line: {type(error).__name__} {error}")


def compare(arguments):
    judge = Judge()
    top = arguments.top
    readback = arguments.readback
    judge.say(f"Read-back of the {top} hand-off views in {arguments.dir}, {arguments.grade} MHz grade of clk_core")
    judge.say()
    slack_tolerance = arguments.slack_tolerance_ps / 1000
    netlist = {}

    # sign-off report of this layout and these constraints
    figures = {}

    def signoff():
        report, paths, stale, problems = judged(arguments)
        judge.say(f"Sign-off report {arguments.signoff}: verdict {report.get('verdict')}, "
                  f"{len(paths) - len(stale)} of {len(paths)} inputs as judged there "
                  f"({' '.join(os.path.basename(path) for path in paths)}).")
        judge.check(not stale, f"the sign-off report {problems}")
        figures.update(report.get("figures", {}))

    judge.guarded("sign-off report", signoff)

    # parasitics of each flat session
    def parasitics(rows, path):
        found = [row for row in rows if row[0] == "parasitics"]
        if len(found) != 1 or len(found[0]) != 7:
            raise CheckError(f"no parasitics line in {path}")
        loaded, partial = int(found[0][4]), int(found[0][6])
        judge.check(loaded == 0 and partial == 0,
                    f"{loaded} loaded nets without and {partial} with partial parasitics in {path}")

    # flat slack against sign-off's
    judge.say()
    judge.say(f"Worst slack of the routed netlist, its parasitics and SDC against sign-off's "
              f"(tolerance {arguments.slack_tolerance_ps:g} ps)")
    judge.say(f"{'mode':<6} {'corner':<14} {'check':<6} {'hand-off':>10} {'sign-off':>10} {'difference':>11}  endpoint")
    worst_slack = 0.0
    timed = [(mode, readback) for mode in arguments.modes] + [(mode, arguments.shared) for mode in arguments.shared_modes]
    for mode, folder in timed:
        for corner in arguments.slack_corners:
            def slack(mode=mode, folder=folder, corner=corner):
                nonlocal worst_slack
                path = os.path.join(folder, f"slack_{mode}_{corner}.txt")
                rows = facts(path)
                own = {row[1]: (number(row[2], path), row[3] if len(row) > 3 else "") for row in rows if row[0] == "worst"}
                if mode == arguments.modes[0] and corner == arguments.slack_corners[0]:
                    netlist.update(ports={row[1]: row[2] for row in rows if row[0] == "port"},
                                   masters={row[1]: int(row[2]) for row in rows if row[0] == "master"})
                parasitics(rows, path)
                for side, check in (("max", "setup"), ("min", "hold")):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if side not in own:
                        raise CheckError(f"no worst {side} slack in {path}")
                    if not isinstance(figures.get(key), (int, float)):
                        raise CheckError(f"the sign-off report has no figure {key}")
                    value, endpoint = own[side]
                    difference = value - figures[key]
                    worst_slack = max(worst_slack, abs(difference))
                    judge.say(f"{mode:<6} {corner:<14} {check:<6} {value:>10.4f} {figures[key]:>10.4f} "
                              f"{difference * 1000:>8.1f} ps  {endpoint}")
                    judge.check(abs(difference) <= slack_tolerance + 1e-9,
                                f"{check} slack of {mode} at {corner} differs from sign-off's by "
                                f"{difference * 1000:.1f} ps")

            judge.guarded(f"slack of {mode} at {corner}", slack)

    # port arcs of the timing views against flat timing
    judge.say()
    judge.say(f"Port arcs of the timing views in a parent netlist against flat timing of the netlist "
              f"(tolerance {arguments.arc_tolerance_ps:g} ps or {arguments.arc_tolerance_percent:g}% of the arc)")
    judge.say(f"{'corner':<14} {'arcs':>5} {'over':>5} {'worst difference':>17}  port")
    views = {}
    worst_arc = 0.0

    def port_clocks():
        table = {}
        for row in facts(os.path.join(readback, "port_clocks.txt")):
            table[row[0]] = number(row[2], "port_clocks.txt")
        return table

    periods = {}
    judge.guarded("port clocks", lambda: periods.update(port_clocks()))
    for corner in arguments.corners:
        def arcs(corner=corner):
            nonlocal worst_arc
            flat_path = os.path.join(readback, f"flat_{corner}.txt")
            view_path = os.path.join(readback, f"view_{corner}.txt")
            flat_rows = facts(flat_path)
            view_rows = facts(view_path)
            parasitics(flat_rows, flat_path)
            views[corner] = view_rows
            flat = {(row[1], row[2]): row[3] for row in flat_rows if row[0] == "arc"}
            view = {(row[1], row[2]): row[3] for row in view_rows if row[0] == "arc"}
            if not flat or not view:
                raise CheckError(f"no port arcs in {flat_path} or {view_path}")
            one_sided = sorted(f"{port} {kind}" for port, kind in set(flat) ^ set(view))
            one_sided += sorted(f"{port} {kind}" for (port, kind), value in flat.items()
                                if (port, kind) in view and (value == "none") != (view[port, kind] == "none"))
            judge.check(not one_sided, f"arcs at {corner} on one side only: " + " ".join(one_sided[:10]))
            count = 0
            over = []
            worst = (0.0, "")
            for (port, kind), text in sorted(flat.items()):
                if text == "none" or view.get((port, kind), "none") == "none":
                    continue
                if port not in periods:
                    raise CheckError(f"{port} has an arc at {corner} but no clock in port_clocks.txt")
                flat_slack = number(text, flat_path)
                view_slack = number(view[port, kind], view_path)
                period = periods[port]
                arc = {"setup": period - flat_slack, "hold": -flat_slack,
                       "max": period - flat_slack, "min": flat_slack}[kind]
                difference = (view_slack - flat_slack) * (1 if kind == "min" else -1)
                allowed = max(arguments.arc_tolerance_ps / 1000, arguments.arc_tolerance_percent / 100 * abs(arc))
                count += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {kind}")
                if abs(difference) > allowed + 1e-9:
                    over.append(f"{port} {kind} {difference * 1000:+.1f} ps")
            worst_arc = max(worst_arc, abs(worst[0]))
            judge.say(f"{corner:<14} {count:>5} {len(over):>5} {worst[0] * 1000:>14.1f} ps  {worst[1]}")
            judge.check(not over, f"{len(over)} of {count} port arcs at {corner} over the tolerance: " + ", ".join(over[:8]))

        judge.guarded(f"port arcs at {corner}", arcs)

    # pins of the abstract, the timing views and the netlists
    judge.say()
    lvs = {}
    gds = {}

    def pins():
        ports = netlist.get("ports")
        if not ports:
            raise CheckError("no netlist ports were read")
        supplies = None
        for corner, rows in views.items():
            lef = {row[1]: row[2] for row in rows if row[0] == "lef" and row[3] not in ("power", "ground")}
            lef_supplies = {row[1]: row[3] for row in rows if row[0] == "lef" and row[3] in ("power", "ground")}
            liberty = {row[1]: row[2] for row in rows if row[0] == "liberty" and row[2] not in ("power", "ground")}
            liberty_supplies = {row[1]: row[2] for row in rows if row[0] == "liberty" and row[2] in ("power", "ground")}
            library = [row[1] for row in rows if row[0] == "liberty_library"]
            instance = [row[1:] for row in rows if row[0] == "instance"]
            judge.check(library == [f"{top}_{corner}"], f"the timing view at {corner} is the library {library}")
            judge.check(instance == [[top, f"{top}_{corner}/{top}"]],
                        f"the parent's block at {corner} is linked to {instance}")
            for name, other in (("abstract", lef), ("timing view", liberty)):
                differ = sorted(set(ports.items()) ^ set(other.items()))
                judge.check(not differ, f"{name} pins at {corner} and netlist ports differ: "
                            + " ".join(f"{port}:{direction}" for port, direction in differ[:10]))
            judge.check(lef_supplies == liberty_supplies,
                        f"supplies of the abstract {lef_supplies} and timing view {liberty_supplies} at {corner} differ")
            supplies = lef_supplies
            gds.setdefault("lef_size", [row[1:] for row in rows if row[0] == "lef_size"])
        if not views:
            raise CheckError("no timing view was read")
        lvs_ports = {row[1] for row in lvs.get("rows", []) if row[0] == "port"}
        judge.check(lvs_ports == set(ports) | set(supplies),
                    "ports of the power-aware netlist differ: " + " ".join(sorted(lvs_ports ^ (set(ports) | set(supplies)))[:10]))
        judge.say(f"Pins: {len(ports)} signal ports agree in the abstract, the timing views at "
                  f"{len(views)} corners and the routed netlist; supplies {' '.join(sorted(supplies))}.")
        netlist["supplies"] = supplies

    def power_netlist():
        path = os.path.join(arguments.shared, "lvs.txt")
        rows = facts(path)
        lvs["rows"] = rows
        found = {row[0]: row[1:] for row in rows if row[0] in ("instances", "open_supply_pins")}
        if set(found) != {"instances", "open_supply_pins"}:
            raise CheckError(f"no instance count in {path}")
        instances = int(found["instances"][0])
        components = None
        try:
            with open(arguments.def_file) as handle:
                for line in handle:
                    match = re.match(r"COMPONENTS (\d+) ;", line)
                    if match:
                        components = int(match.group(1))
                        break
        except OSError as error:
            raise CheckError(f"missing {arguments.def_file}: {error.strerror}")
        judge.check(instances == components, f"the power-aware netlist holds {instances} instances, the DEF {components}")
        judge.check(int(found["open_supply_pins"][0]) == 0, f"{found['open_supply_pins'][0]} supply pins are open")
        masters = {row[1]: (int(row[2]), row[3]) for row in rows if row[0] == "master"}
        logic = {name: count for name, (count, kind) in masters.items() if kind == "logic"}
        judge.check(logic == netlist.get("masters"), "cells of the power-aware and routed netlists differ: " + " ".join(
            sorted(set(logic.items()) ^ set(netlist.get("masters", {}).items()))[:6]))
        physical = sum(count for count, kind in masters.values() if kind == "physical")
        supplies = [" ".join(row[1:]) for row in rows if row[0] == "supply"]
        judge.say(f"Power-aware netlist: {instances} instances ({physical} without signal pins), "
                  f"{found['open_supply_pins'][0]} open supply pins; " + ", ".join(supplies) + ".")

    def layout():
        path = os.path.join(arguments.shared, "gds.txt")
        rows = {row[0]: row[1:] for row in facts(path)}
        required = ("top_cells", "bbox", "lef_size", "empty_cells", "macro", "labels", "labels_off_pin",
                    "pins_unlabelled", "labels_unknown")
        missing = [key for key in required if key not in rows]
        if missing:
            raise CheckError(f"no {' '.join(missing)} in {path}")
        judge.check(rows["top_cells"] == [top], f"the GDS has top cells {rows['top_cells']}")
        box = [number(value, path) for value in rows["bbox"]]
        size = [number(value, path) for value in rows["lef_size"]]
        abstract = [number(value, "view facts") for value in (gds.get("lef_size") or [["nan", "nan"]])[0]]
        judge.check(box[:2] == [0.0, 0.0] and all(abs(a - b) < 0.001 for a, b in zip(box[2:], size))
                    and all(abs(a - b) < 0.001 for a, b in zip(size, abstract)),
                    f"the GDS spans {box}, the abstract {size} and {abstract} um")
        judge.check(rows["empty_cells"][0] == "0", "cells without layout in the GDS: " + " ".join(rows["empty_cells"]))
        macro, _, count, _, shapes = rows["macro"]
        expected = netlist.get("masters", {}).get(macro)
        judge.check(int(count) == expected and int(shapes) > 0,
                    f"{count} instances of {macro} in the GDS, {expected} in the netlist, {shapes} shapes in its cell")
        for key in ("labels_off_pin", "pins_unlabelled", "labels_unknown"):
            judge.check(rows[key][0] == "0", f"{key.replace('_', ' ')}: " + " ".join(rows[key]))
        judge.say(f"GDS: top cell {top} of {box[2]:g} x {box[3]:g} um as the abstract, {count} macros {macro} "
                  f"with their own layout, {rows['labels'][0]} port labels on their abstract pins.")

    def rules():
        text = read(arguments.rules_report)
        counts = re.search(r"^counts (.*)$", text, re.MULTILINE)
        verdict = text.rstrip().splitlines()[-1] if text.strip() else ""
        if not counts or not re.match(r"^(PASSED|FAILED)", verdict):
            raise CheckError(f"no counts or verdict in {arguments.rules_report}")
        judge.say(f"Rules report: {verdict} ({counts.group(1)}).")

    judge.guarded("power-aware netlist", power_netlist)
    judge.guarded("pins", pins)
    judge.guarded("GDS", layout)
    judge.guarded("rules report", rules)

    judge.say()
    if judge.failures:
        judge.say(f"READBACK FAIL ({arguments.grade} MHz): {len(judge.failures)} problems")
    else:
        judge.say(f"READBACK PASS ({arguments.grade} MHz): worst slack difference {worst_slack * 1000:.1f} ps, "
                  f"worst port arc difference {worst_arc * 1000:.1f} ps")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(judge.lines) + "\n")
    print("\n".join(judge.lines))
    return 1 if judge.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="parent netlist and zero-delay port constraints")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--sdc", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--resets", nargs="*", default=[], metavar="PORT:CLOCK")
    setup.add_argument("--out", required=True)

    origin = commands.add_parser("sources", help="the layout and constraints are those that sign-off judged")
    origin.add_argument("--signoff", required=True)
    origin.add_argument("--inputs", nargs="+", required=True)
    origin.add_argument("--optional-inputs", nargs="*", default=[])
    origin.add_argument("--parasitics", nargs="*", default=[], help="this run's SPEF at each corner")
    origin.add_argument("--same-as", nargs="*", default=[], help="the SPEF handed off at each corner")

    judge = commands.add_parser("compare", help="judge the read-back facts")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--grade", required=True)
    judge.add_argument("--readback", required=True, help="facts of this grade's constraints")
    judge.add_argument("--shared", required=True, help="facts that no grade changes")
    judge.add_argument("--top", required=True)
    judge.add_argument("--modes", nargs="+", required=True, help="modes timed with this grade's constraints")
    judge.add_argument("--shared-modes", nargs="*", default=[], help="modes timed once for every grade")
    judge.add_argument("--corners", nargs="+", required=True)
    judge.add_argument("--slack-corners", nargs="+", required=True)
    judge.add_argument("--signoff", required=True)
    judge.add_argument("--inputs", nargs="+", required=True)
    judge.add_argument("--optional-inputs", nargs="*", default=[])
    judge.add_argument("--def", dest="def_file", required=True)
    judge.add_argument("--rules-report", required=True)
    judge.add_argument("--slack-tolerance-ps", type=float, required=True)
    judge.add_argument("--arc-tolerance-ps", type=float, required=True)
    judge.add_argument("--arc-tolerance-percent", type=float, required=True)
    judge.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        return {"prepare": prepare, "sources": sources, "compare": compare}[arguments.command](arguments)
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())

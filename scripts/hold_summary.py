#!/usr/bin/env python3
"""Hold-buffer chains of one layout by class, needed or not at a margin.

Reads the chain tables of scripts/hold_buffers.tcl: one per corner and mode
timed for hold (NAME=FILE), and optionally one timed for setup at the slow
corner (--setup). A chain is needed where any of the hold tables leaves its
path less than the margin without the chain's delay. A class is the unit and
clock at each end. Fails on a missing or empty table, a chain that one table
has and another lacks, or a row that it can't read.

A chain that a port drives or reads counts as needed, since every port keeps
its own buffer. --not-needed FILE writes the head pins of the chains not
needed, one a line.
--all-needed fails where a chain is not needed. --ends NAME=FILE reads the
pin tables of scripts/hold_buffers.tcl (HOLD_ENDS_TABLE: pins of chains
taken out, and the design's worst slack) and fails where one is under 0,
where a pin is on no timed path in any table or the design in one, where a
table is missing or unreadable, or where it lacks the design row.
"""
import argparse
import collections
import csv
import sys


def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not rows:
        sys.exit(f"FAIL {path} holds no chains")
    for row in rows:
        if row.get("slack") not in ("no_path",) and not row.get("slack_without"):
            sys.exit(f"FAIL {path}: chain {row.get('head')} has no slack")
    return {row["head"]: row for row in rows}


def read_ends(path):
    """pin -> worst slack in ns (None on no path); the row "design" is required"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not lines or lines[0] != "pin\tslack":
        sys.exit(f"FAIL {path} has no header")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"FAIL {path}: cannot read line {line!r}")
        pin, slack = fields
        if slack == "no_path":
            table[pin] = None
            continue
        try:
            table[pin] = float(slack)
        except ValueError:
            sys.exit(f"FAIL {path}: cannot read line {line!r}")
    if "design" not in table:
        sys.exit(f"FAIL {path} lacks the design row")
    return table


def number(text):
    return float(text) if text not in ("", None) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="NAME=FILE, a hold chain table per corner and mode")
    parser.add_argument("--setup", help="chain table timed for setup")
    parser.add_argument("--margin", type=float, required=True, help="hold margin in ns")
    parser.add_argument("--near", type=float, default=0.6, help="setup slack in ns that counts as near")
    parser.add_argument("--not-needed", help="file for the head pins of the chains not needed")
    parser.add_argument("--all-needed", action="store_true", help="fail where a chain is not needed")
    parser.add_argument("--ends", action="append", default=[], help="NAME=FILE, a pin table, hold slack at 0")
    args = parser.parse_args()

    tables = {}
    for item in args.tables:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL table argument {item} is not NAME=FILE")
        tables[name] = read_table(path)
    heads = set(next(iter(tables.values())))
    for name, table in tables.items():
        if set(table) != heads:
            sys.exit(f"FAIL table {name} does not list the same chains")
    setup = read_table(args.setup) if args.setup else None
    if setup is not None and set(setup) != heads:
        sys.exit("FAIL the setup table does not list the same chains")

    ends = []
    for item in args.ends:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL ends argument {item} is not NAME=FILE")
        ends.append((name, read_ends(path)))

    classes = collections.OrderedDict()
    totals = collections.Counter()
    not_needed = []
    failed = False
    for head in sorted(heads):
        timed = {name: table[head] for name, table in tables.items() if table[head]["slack"] != "no_path"}
        any_row = next(iter(tables.values()))[head]
        length = int(any_row["length"])
        if timed:
            worst_name, worst = min(timed.items(), key=lambda item: float(item[1]["slack_without"]))
            without = float(worst["slack_without"])
        else:
            worst_name, worst, without = "", any_row, None
        clocks = f"{worst.get('launch_clock') or '-'}->{worst.get('capture_clock') or '-'}"
        key = (any_row["from_unit"], any_row["to_units"], clocks)
        entry = classes.setdefault(key, collections.Counter())
        entry["chains"] += 1
        entry["buffers"] += length
        totals["chains"] += 1
        totals["buffers"] += length
        needed = without is not None and without < args.margin
        if any_row.get("port") == "1":
            # every port keeps its own buffer
            totals["port_chains"] += 1
            if not needed:
                totals["port_not_needed"] += 1
                needed = True
        if needed:
            entry["needed_chains"] += 1
            entry["needed_buffers"] += length
            totals["needed_chains"] += 1
            totals["needed_buffers"] += length
        else:
            not_needed.append(head)
        if without is not None and without < 0:
            totals["needed_at_zero"] += 1
        if without is not None:
            entry.setdefault("least", without)
            entry["least"] = min(entry["least"], without)
        entry["mode_" + worst_name] += 1
        for name, row in timed.items():
            if number(row.get("launch_arrival")) is not None and number(row.get("capture_arrival")) is not None:
                entry["n_" + name] += 1
                entry["launch_" + name] += float(row["launch_arrival"])
                entry["capture_" + name] += float(row["capture_arrival"])
        if setup is not None:
            row = setup[head]
            if row["slack"] != "no_path" and float(row["slack"]) < args.near:
                entry["near_buffers"] += length
                totals["near_buffers"] += length

    print(f"hold buffers {totals['buffers']} in {totals['chains']} chains; needed at {args.margin:.3f} ns: "
          f"{totals['needed_buffers']} buffers in {totals['needed_chains']} chains; not needed: "
          f"{totals['buffers'] - totals['needed_buffers']} buffers in {totals['chains'] - totals['needed_chains']} chains")
    print(f"chains whose paths would fail hold without them (slack under 0 on these parasitics): "
          f"{totals['needed_at_zero']}")
    if totals["port_chains"]:
        print(f"chains that a port drives or reads, counted as needed: {totals['port_chains']}, "
              f"{totals['port_not_needed']} of them keeping the margin without the chain")
    if setup is not None:
        print(f"hold buffers on paths within {args.near:.2f} ns of setup: {totals['near_buffers']}")
    names = list(tables)
    header = ["buffers", "chains", "needed", "needed_buffers", "least_without", "worst_in"]
    header += [f"launch/capture {name}" for name in names]
    if setup is not None:
        header.append("near_setup")
    header += ["from", "to", "clocks"]
    print("\t".join(header))
    for key, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        modes = [name for name in names if entry["mode_" + name]]
        worst_in = ",".join(f"{name}:{entry['mode_' + name]}" for name in modes)
        cells = [str(entry["buffers"]), str(entry["chains"]), str(entry["needed_chains"]),
                 str(entry["needed_buffers"]),
                 f"{entry['least']:.3f}" if "least" in entry else "-", worst_in or "-"]
        for name in names:
            count = entry["n_" + name]
            cells.append(f"{entry['launch_' + name] / count:.3f}/{entry['capture_' + name] / count:.3f}"
                         if count else "-")
        if setup is not None:
            cells.append(str(entry["near_buffers"]))
        cells += list(key)
        print("\t".join(cells))

    if ends:
        pins = {pin for _, table in ends for pin in table if pin != "design"}
        print(f"ends of chains taken out: {len(pins)} pins")
        for pin in sorted(pins):
            if all(table.get(pin) is None for _, table in ends):
                print(f"FAIL {pin} is on no timed path in any table")
                failed = True
        for name, table in ends:
            timed = {pin: slack for pin, slack in table.items() if pin != "design" and slack is not None}
            least = min(timed.items(), key=lambda item: item[1]) if timed else None
            design = table["design"]
            print(f"{name}: least {least[1]:.4f} ns at {least[0]}" if least else f"{name}: no pin on a timed path",
                  f"; design worst {design:.4f} ns" if design is not None else "; design on no timed path")
            for pin, slack in sorted(timed.items()):
                if slack < 0:
                    print(f"FAIL {name}: {pin} slack {slack:.4f} ns")
                    failed = True
            if design is None:
                print(f"FAIL {name}: the design has no timed path")
                failed = True
            elif design < 0:
                print(f"FAIL {name}: design worst slack {design:.4f} ns")
                failed = True
    if args.not_needed:
        with open(args.not_needed, "w") as handle:
            handle.writelines(f"{head}\n" for head in not_needed)
    if args.all_needed and not_needed:
        print(f"FAIL {len(not_needed)} chains not needed at {args.margin:.3f} ns: {' '.join(not_needed[:10])}")
        failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

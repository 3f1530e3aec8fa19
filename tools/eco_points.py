#!/usr/bin/env python3
"""Registers whose next state differs between release 1.1's synthesized
netlist (candidate) and the patched RTL (golden), read from the checker's
report.json, one register instance a line."""
import json
import sys


def main(report_path, out_path):
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        sys.exit("eco points: the netlists are equivalent, so the patch changes nothing")
    if verdict != "NOT-EQUIVALENT":
        sys.exit(f"eco points: verdict {verdict}, not a list of differences")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if failing is None:
        sys.exit("eco points: the report has no failing points")
    # Points left open after the first difference are not changed by this
    # list; the equivalence check of the ECO'd netlist decides them.
    undecided = diagnosis.get("open") or []
    for point in undecided:
        print(f"eco points: note: {point['point']} not decided here ({point.get('reason', 'no reason given')})")
    if diagnosis.get("failing_found") != len(failing):
        sys.exit(f"eco points: {diagnosis.get('failing_found')} failing points found, {len(failing)} listed")
    registers = []
    for point in failing:
        name = point["candidate"]
        if not name.endswith(":data"):
            sys.exit(f"eco points: a difference that is not a register's data input: {name}")
        registers.append(name[: -len(":data")])
    with open(out_path, "w") as handle:
        handle.write("\n".join(sorted(registers)) + "\n")
    print(f"eco points: {len(registers)} registers with a new data function")


if __name__ == "__main__":
    main(*sys.argv[1:])

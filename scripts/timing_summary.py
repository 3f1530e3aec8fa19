#!/usr/bin/env python3
"""Groups the endpoint list of timing_classes.tcl by start and end register."""
import argparse
import csv
import statistics


def number(text):
    return float(text) if text not in ("", None) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--failing-only", action="store_true")
    args = parser.parse_args()

    with open(args.endpoints) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit("no endpoints in " + args.endpoints)

    groups = {}
    for row in rows:
        groups.setdefault((row["start_register"], row["end_register"]), []).append(row)

    print("start\tend\tendpoints\tfailing\twns_ns\ttns_ns\tlaunch_ns\tcapture_ns\tcells\thold_buffers\tdistance_um")
    failing_total = 0
    tns_total = 0.0
    for (start, end), members in sorted(groups.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        slacks = [float(r["slack"]) for r in members]
        failing = [s for s in slacks if s < 0]
        if args.failing_only and not failing:
            continue
        worst = min(members, key=lambda r: float(r["slack"]))
        launch = [number(r["launch_clock"]) for r in members if number(r["launch_clock"]) is not None]
        capture = [number(r["capture_clock"]) for r in members if number(r["capture_clock"]) is not None]
        failing_total += len(failing)
        tns_total += sum(failing)
        print("\t".join([
            start, end, str(len(members)), str(len(failing)), f"{min(slacks):.3f}", f"{sum(failing):.3f}",
            f"{statistics.mean(launch):.3f}" if launch else "", f"{statistics.mean(capture):.3f}" if capture else "",
            worst["cells"], worst["hold_buffers"], worst["distance"]]))
    print(f"total\t\t{len(rows)}\t{failing_total}\t\t{tns_total:.3f}")


if __name__ == "__main__":
    main()

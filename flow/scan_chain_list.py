#!/usr/bin/env python3
"""Scan chain list traced in a netlist: from each scan_in port through the
scan data pins (SCD) of the scan flops, across repeaters and lockup latches,
to its scan_out port. Same format as the list that stitching writes."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

PASS_THROUGH = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|dlxtn)_\d+$")
SCAN_FLOP = re.compile(r"__s(df|edf)\w*_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports, instances = eco_cones.read_netlist(arguments.netlist)
    sinks = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    lines = ["chain order instance"]
    for chain in range(arguments.chains):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if net not in ports or end not in ports:
            sys.exit(f"scan chain list: no port {net} or {end}")
        order = 0
        seen = set()
        while net != end:
            # the next scan data pin, through repeaters and lockup latches
            found = []
            work = [net]
            visited = set()
            reached_end = False
            while work:
                current = work.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    reached_end = True
                for name, pin in sinks.get(current, []):
                    master, pins = instances[name]
                    if SCAN_FLOP.search(master) and pin == "SCD":
                        found.append(name)
                    elif PASS_THROUGH.search(master) and pin in ("A", "D"):
                        work.extend(other for other_pin, other in pins.items() if other_pin in ("X", "Y", "Q"))
            if reached_end and not found:
                break
            if len(found) != 1:
                sys.exit(f"scan chain list: chain {chain} after {order} flops reaches {len(found)} scan inputs")
            flop = found[0]
            if flop in seen:
                sys.exit(f"scan chain list: chain {chain} loops at {flop}")
            seen.add(flop)
            lines.append(f"{chain} {order} {flop}")
            order += 1
            net = instances[flop][1].get("Q")
            if net is None:
                sys.exit(f"scan chain list: {flop} has no Q")
        if order == 0:
            sys.exit(f"scan chain list: chain {chain} is empty")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan chain list: {len(lines) - 1} flops on {arguments.chains} chains")


if __name__ == "__main__":
    main()

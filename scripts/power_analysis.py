#!/usr/bin/env python3
"""Clock and macro power of a signed-off layout, by part of the clock network.

Reads what a sign-off run leaves in its folder (power/instances.tsv,
power/clocks.log, activity/activity.tcl, layout/final.def and the typical
corner's parasitics) and the typical Liberty, and prints:

  1. power by group, as the sign-off's figures give it;
  2. the clock network by part: trunk buffers, taps, leaves, clock gates
     and delay cells, each with its cells, internal and switching power and
     the pin and wire load of the nets that it drives;
  3. each clock gate with its share of open cycles at the workload, the
     registers behind it and their spread;
  4. each SRAM with its power and its ports' shares of enabled cycles;
  5. registers by unit: count, power and the share of cycles in which their
     outputs change.

A part is found from the netlist, not from names: a clock cell whose net
reaches a register or a macro's clock pin without another clock cell is a
leaf; one that drives only clock cells is trunk. Every figure is in the
report's units: mW, pF, um, and shares of cycles in percent.
"""

import argparse
import collections
import json
import math
import re
import sys

CLOCK_CELL = re.compile(r"__(clkbuf|clkdlybuf4s\d+|clkinv|buf|inv)_\d+$")
GATE_CELL = re.compile(r"__sdlclkp_\d+$")
DELAY_CELL = re.compile(r"__clkdlybuf4s\d+_\d+$")


def fail(message):
    sys.exit(f"power_analysis: {message}")


def read_power(path):
    """instance -> (cell, internal W, switching W, leakage W, total W)"""
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
    return table


def read_groups(path):
    groups = {}
    clocks = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["GROUP"]:
                groups[words[2]] = words[1]
            elif words[:1] == ["CLOCK"]:
                clocks[words[1]] = float(words[2])
    if not groups or not clocks:
        fail(f"{path}: no GROUP or CLOCK lines")
    return groups, clocks


def read_activity(path):
    """instance.PIN or port -> (transitions per second, share of time high)"""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_def(path):
    """components: name -> (cell, x, y) in dbu; nets: name -> [(instance, pin)]"""
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
                current = None
            elif section == "components" and stripped.startswith("- "):
                words = stripped.split()
                name = words[1].replace("\\", "")
                x = y = 0
                if "(" in words:
                    at = words.index("(")
                    x, y = int(words[at + 1]), int(words[at + 2])
                components[name] = (words[2], x, y)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if current is not None:
                    body = stripped.split("+")[0].split(";")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                        nets[current].append((instance.replace("\\", ""), pin))
                    if "+" in stripped or ";" in stripped:
                        current = None
    if units is None or not components or not nets:
        fail(f"{path}: no units, components or nets")
    return units, components, nets


def read_spef_caps(path):
    """net -> total capacitance in pF, from each *D_NET line"""
    caps = {}
    names = {}
    unit = 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in stream:
                    if not line.startswith("*"):
                        if line.strip():
                            break
                        continue
                    if line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                        break
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                caps[names.get(name, name.replace("\\", ""))] = float(cap) * unit
    if not caps:
        fail(f"{path}: no *D_NET lines")
    return caps


def read_pin_caps(path):
    """cell -> pin -> input capacitance in pF"""
    caps = collections.defaultdict(dict)
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin and pin not in caps[cell]:
                caps[cell][pin] = float(match.group(1))
    return caps


def unit_of(instance):
    """the top unit of an instance name, with its index: g_bank[3], u_ahb..."""
    head = instance.split(".")[0]
    if head.startswith(("clock_", "clkbuf_", "clkload", "scan_lockup", "ANTENNA", "FILLER", "TAP", "PHY")):
        return "(flow)"
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--lib", required=True, help="the typical corner's Liberty")
    parser.add_argument("--macro-lib", required=True, help="the SRAM's Liberty that the run read")
    parser.add_argument("--macro-mw", type=float, required=True, help="power.macro_mw of the SRAM")
    parser.add_argument("--title", default="", help="a line that names the run")
    args = parser.parse_args()

    run = args.run.rstrip("/")
    power = read_power(f"{run}/power/instances.tsv")
    groups, clocks = read_groups(f"{run}/power/clocks.log")
    activity = read_activity(f"{run}/activity/activity.tcl")
    units, components, nets = read_def(f"{run}/layout/final.def")
    spef = f"{run}/parasitics/tt_025C_1v80.spef"
    net_caps = read_spef_caps(spef)
    pin_caps = read_pin_caps(args.lib)
    for cell, pins in read_pin_caps(args.macro_lib).items():
        pin_caps[cell].update(pins)
    report = json.load(open(f"{run}/report.json"))
    figures = report.get("figures", {})

    # connectivity: the output net of each instance and the loads of each net
    out_net = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = components.get(instance, ("?",))[0]
            if pin in ("X", "Y", "GCLK", "Q", "Q_N") or (pin.startswith("dout")):
                out_net.setdefault(instance, net)
            else:
                loads[net].append((instance, pin, cell))

    def is_clock_cell(cell):
        return bool(CLOCK_CELL.search(cell) or GATE_CELL.search(cell))

    clock_instances = {name for name, group in groups.items() if group == "clock"}
    sequential = {name for name, group in groups.items() if group == "sequential"}

    # the extracted capacitance of a net is its wires' alone
    def net_load(net):
        pins = 0.0
        for instance, pin, cell in loads.get(net, []):
            if cell not in pin_caps or pin not in pin_caps[cell]:
                fail(f"no Liberty capacitance for {cell}/{pin}")
            pins += pin_caps[cell][pin]
        if net not in net_caps:
            fail(f"net {net} is not in the parasitics")
        return pins, net_caps[net]

    # the clock each clock instance serves, the gate above it, and its kind
    root_net = {}
    for clock in clocks:
        for net, pins in nets.items():
            if any(instance == "PIN" and pin == clock for instance, pin in pins):
                root_net[clock] = net
    if set(root_net) != set(clocks):
        fail(f"clock ports not found in the DEF: {sorted(set(clocks) - set(root_net))}")

    owner = {}       # clock instance -> (clock, gate above or "")
    sink_below = {}  # clock instance -> list of sink instances it drives directly
    gate_sinks = collections.defaultdict(list)
    free_sinks = collections.defaultdict(list)
    macro_sinks = {}

    def walk(net, clock, gate):
        for instance, pin, cell in loads.get(net, []):
            if instance in clock_instances and (pin in ("A", "CLK")):
                owner[instance] = (clock, gate)
                below = GATE_CELL.search(cell) and instance or gate
                if instance in out_net:
                    walk(out_net[instance], clock, below)
            else:
                if gate:
                    gate_sinks[gate].append(instance)
                else:
                    free_sinks[clock].append(instance)
                if cell.startswith("sky130_sram"):
                    macro_sinks.setdefault(instance, []).append((pin, clock, gate))

    for clock, net in root_net.items():
        walk(net, clock, "")
    missing = clock_instances - set(owner)
    if missing:
        fail(f"{len(missing)} clock instances not reached from a clock port, such as {sorted(missing)[:3]}")

    def kind_of(instance):
        cell = power[instance][0]
        clock, gate = owner[instance]
        net = out_net.get(instance)
        drives = loads.get(net, [])
        if GATE_CELL.search(cell):
            return f"{clock} clock gates"
        if DELAY_CELL.search(cell) or instance.startswith("clock_delay"):
            return f"{clock} delay cells"
        leaf = any(not (i in clock_instances) for i, _, _ in drives)
        under = "gated" if gate else "free"
        if leaf:
            return f"{clock} {under} leaves"
        return f"{clock} {under} trunk"

    parts = collections.OrderedDict()
    for instance in sorted(clock_instances):
        kind = kind_of(instance)
        cell, internal, switching, leakage, total = power[instance]
        part = parts.setdefault(kind, {"count": 0, "cells": collections.Counter(), "internal": 0.0,
                                       "switching": 0.0, "total": 0.0, "pins": 0.0, "wire": 0.0,
                                       "sinks": 0})
        part["count"] += 1
        part["cells"][cell.replace("sky130_fd_sc_hd__", "")] += 1
        part["internal"] += internal
        part["switching"] += switching
        part["total"] += total
        net = out_net.get(instance)
        if net:
            pins, wire = net_load(net)
            part["pins"] += pins
            part["wire"] += wire
            part["sinks"] += sum(1 for i, _, _ in loads.get(net, []) if i not in clock_instances)

    if args.title:
        print(args.title)
        print()
    print("1. Power by group (mW, sign-off figures)")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
        print(f"   {key:24s} {figures[key]:9.3f}")
    print()

    print("2. Clock network by part (mW; load of the nets each part drives, pF)")
    print(f"   {'part':24s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'total':>8s} "
          f"{'pin load':>9s} {'wire load':>9s} {'sinks':>6s}  sizes")
    clock_total = 0.0
    for kind, part in parts.items():
        clock_total += part["total"]
        sizes = ", ".join(f"{cell} {count}" for cell, count in part["cells"].most_common())
        print(f"   {kind:24s} {part['count']:6d} {part['internal']*1e3:9.3f} {part['switching']*1e3:9.3f} "
              f"{part['total']*1e3:8.3f} {part['pins']:9.3f} {part['wire']:9.3f} {part['sinks']:6d}  {sizes}")
    print(f"   {'all clock cells':24s} {len(clock_instances):6d} {'':9s} {'':9s} {clock_total*1e3:8.3f}")
    print()

    # clock gates
    print("3. Clock gates: open cycles at the workload, registers behind and their spread")
    print(f"   {'gate':52s} {'clock':>8s} {'open %':>7s} {'regs':>5s} {'spread um':>13s} "
          f"{'tree mW':>8s} {'regs mW':>8s}")
    tree_power = collections.defaultdict(float)
    for instance in clock_instances:
        clock, gate = owner[instance]
        if gate:
            tree_power[gate] += power[instance][4]
    gates = sorted(i for i in clock_instances if GATE_CELL.search(power[i][0]))
    shares = []
    for gate in gates:
        clock, _ = owner[gate]
        rate = activity.get(f"{gate}.GCLK", (None,))[0]
        if rate is None:
            fail(f"no activity for {gate}.GCLK")
        share = rate / (2.0 / clocks[clock]) * 100.0
        sinks = gate_sinks.get(gate, [])
        xs = [components[s][1] for s in sinks if s in components]
        ys = [components[s][2] for s in sinks if s in components]
        spread = (f"{(max(xs)-min(xs))/units:.0f} x {(max(ys)-min(ys))/units:.0f}" if xs else "-")
        regs_mw = sum(power[s][4] for s in sinks if s in power) * 1e3
        shares.append((share, gate))
        print(f"   {gate:52s} {clock:>8s} {share:7.2f} {len(sinks):5d} {spread:>13s} "
              f"{(tree_power[gate] + power[gate][4])*1e3:8.3f} {regs_mw:8.3f}")
    print()

    # SRAMs
    print("4. SRAMs: power and enabled cycles (csb low) at the workload")
    print(f"   {'instance':36s} {'Liberty mW':>10s} {'with macro_mw':>13s} {'port 0 %':>9s} {'port 1 %':>9s}")
    for instance in sorted(i for i, v in power.items() if v[0].startswith("sky130_sram")):
        enabled = []
        for pin in ("csb0", "csb1"):
            duty = activity.get(f"{instance}.{pin}")
            if duty is None:
                fail(f"no activity for {instance}.{pin}")
            enabled.append((1.0 - duty[1]) * 100.0)
        mw = power[instance][4] * 1e3
        print(f"   {instance:36s} {mw:10.3f} {mw + args.macro_mw:13.3f} {enabled[0]:9.2f} {enabled[1]:9.2f}")
    print()

    # registers by unit
    print("5. Registers by unit: clock, gated share, power and output changes")
    print(f"   {'unit':16s} {'clock':>8s} {'regs':>6s} {'gated':>6s} {'regs mW':>8s} {'Q changes %':>11s}")
    behind_gate = set()
    for gate, sinks in gate_sinks.items():
        behind_gate.update(sinks)
    clock_of = {}
    for clock in clocks:
        for instance in free_sinks.get(clock, []):
            clock_of[instance] = clock
    for gate, sinks in gate_sinks.items():
        for instance in sinks:
            clock_of[instance] = owner[gate][0]
    table = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance in sequential:
        if instance not in clock_of or instance not in power or instance in macro_sinks:
            continue
        clock = clock_of[instance]
        rate = activity.get(f"{instance}.Q", (0.0,))[0]
        row = table[(unit_of(instance), clock)]
        row[0] += 1
        row[1] += instance in behind_gate
        row[2] += power[instance][4]
        row[3] += rate / (1.0 / clocks[clock]) * 100.0
    for (unit, clock), (count, gated, watts, changes) in sorted(table.items(), key=lambda kv: -kv[1][2]):
        print(f"   {unit:16s} {clock:>8s} {count:6d} {gated:6d} {watts*1e3:8.3f} {changes/count:11.2f}")


if __name__ == "__main__":
    main()

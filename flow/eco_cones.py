#!/usr/bin/env python3
"""Functional ECO netlist change: the data cones of the changed registers,
taken from the resynthesized netlist, replace those of the routed netlist.

Writes a change list that flow/func_eco.tcl applies to the database, one
command a line:

    remove INSTANCE
    cell INSTANCE MASTER
    net NET
    connect INSTANCE PIN NET
    disconnect INSTANCE PIN
"""
import argparse
import random
import re
import sys
from collections import Counter, defaultdict

PREFIX = "eco_"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
# cells without a timing view, whose pins are all inputs
PHYSICAL = re.compile(r"__(diode|tapvpwrvgnd|fill|decap)_\d+$")


class NetlistError(Exception):
    pass


def read_directions(paths):
    # output pins of every cell, from Liberty
    outputs = defaultdict(set)
    sequential = set()
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2)
                continue
            if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line) and cell:
                sequential.add(cell)
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return outputs, sequential, functions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise NetlistError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = unescape(name.strip())
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for index in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{index}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = unescape(pin.group(2).strip())
            if net:
                pins[pin.group(1)] = net
        instances[unescape(match.group(2))] = (master, pins)
    if re.search(r"^\s*assign\s", body, re.M):
        raise NetlistError(f"{path}: assign statements are not handled")
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return ports, instances


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in outputs and not master.startswith("sky130_sram") and not PHYSICAL.search(master):
                raise NetlistError(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return pin in self.outputs[master] or base in self.outputs[master]

    def is_boundary(self, name):
        master = self.instances[name][0]
        return master in self.sequential or master.startswith("sky130_sram")


def register_base(name):
    # synthesis ends a register name in a $ suffix that names the flop kind
    return name.split("$", 1)[0]


class Simulation:
    """Random values of every net, many patterns at once as the bits of an
    integer. Register outputs, inputs and macro outputs take the same random
    values in both netlists, keyed by register name and pin."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.compiled = {}
        for master, pins in functions.items():
            for pin, text in pins.items():
                expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
                if re.search(r"[^\w\s~&|^()]", expression):
                    continue
                self.compiled[(master, pin)] = compile(expression, f"{master}/{pin}", "eval")

    def source(self, key):
        # the same value for the same key in either netlist
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in netlist.driver:
                self.values[current] = self.source("port:" + current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            if master == TIE_MASTER:
                self.values[current] = self.mask if pin == "HI" else 0
                stack.pop()
                continue
            if netlist.is_boundary(name) or (master, pin) not in self.compiled:
                self.values[current] = self.source(f"cell:{register_base(name)}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[(master, pin)], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--registers", required=True, help="registers whose data input changed, one a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-reuse", action="store_true")
    arguments = parser.parse_args()

    outputs, sequential, functions = read_directions(arguments.liberty)
    new = Netlist(arguments.new, outputs, sequential)
    layout = Netlist(arguments.layout, outputs, sequential)

    # signals that the layout already has
    # A cone net whose simulated values equal a layout net's is taken from
    # the layout instead of being copied. Values that are nearly constant
    # tell too little, so those nets are always copied; the equivalence check
    # of the final netlist against the new one proves every reuse.
    new_values = Simulation(new, functions, arguments.patterns, arguments.seed)
    layout_values = Simulation(layout, functions, arguments.patterns, arguments.seed)
    informative = arguments.patterns // 64
    by_value = {}
    for net in sorted(layout.driver):
        name, _ = layout.driver[net]
        master = layout.instances[name][0]
        if master == TIE_MASTER or PHYSICAL.search(master):
            continue
        value = layout_values.value(net)
        ones = bin(value).count("1")
        if ones < informative or arguments.patterns - ones < informative:
            continue
        # a net driven by logic is preferred to a buffered copy of it
        buffered = bool(re.search(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$", master))
        if value not in by_value or (by_value[value][1] and not buffered):
            by_value[value] = (net, buffered)

    registers = [line.split()[0] for line in open(arguments.registers) if line.strip() and not line.startswith("#")]
    if not registers:
        raise NetlistError(f"{arguments.registers}: no register")

    new_registers = {}
    for name in new.instances:
        if new.is_boundary(name):
            new_registers.setdefault(register_base(name), name)
    layout_registers = {}
    for name in layout.instances:
        if layout.is_boundary(name):
            layout_registers.setdefault(register_base(name), name)

    # data cones of the changed registers in the new netlist
    cone = set()
    boundary_nets = set()
    roots = []
    for register in registers:
        base = register_base(register)
        if base not in new_registers:
            raise NetlistError(f"register {register} is not in the new netlist")
        if base not in layout_registers:
            raise NetlistError(f"register {register} is not in the layout; new registers are not handled")
        net = new.instances[new_registers[base]][1].get("D")
        if net is None:
            raise NetlistError(f"register {register} has no D pin in the new netlist")
        roots.append((layout_registers[base], net))
    reused = {}
    root_nets = {net for _, net in roots}
    stack = [net for _, net in roots]
    while stack:
        net = stack.pop()
        if net not in new.driver:
            if new.ports.get(net) != "input":
                raise NetlistError(f"net {net} of the new netlist has no driver")
            boundary_nets.add(net)
            continue
        name, _ = new.driver[net]
        master = new.instances[name][0]
        if new.is_boundary(name) or master == TIE_MASTER:
            boundary_nets.add(net)
            continue
        if name in cone:
            continue
        if not arguments.no_reuse and net not in root_nets:
            value = new_values.value(net)
            if value in by_value:
                reused[net] = by_value[value][0]
                continue
        cone.add(name)
        for pin, input_net in new.instances[name][1].items():
            if not new.is_output(master, pin):
                stack.append(input_net)

    # boundary nets in the layout
    # A register output maps to the layout register of the same name, an
    # input port to its own buffer's output, and a tie cell to a new tie
    # cell that the layout script places at its load.
    mapped = dict(reused)
    ties = {}
    for net in sorted(boundary_nets):
        if net not in new.driver:
            port_net = net
            loads = layout.sinks.get(port_net, [])
            if len(loads) == 1 and re.search(r"__(buf|clkbuf)_\d+$", layout.instances[loads[0][0]][0]):
                buffer = loads[0][0]
                master, pins = layout.instances[buffer]
                port_net = next(n for p, n in pins.items() if layout.is_output(master, p))
            mapped[net] = port_net
            continue
        name, pin = new.driver[net]
        master = new.instances[name][0]
        if master == TIE_MASTER:
            ties[net] = pin
            continue
        base = register_base(name)
        if base not in layout_registers:
            raise NetlistError(f"cone input {name}/{pin} has no register of that name in the layout")
        layout_name = layout_registers[base]
        layout_net = layout.instances[layout_name][1].get(pin)
        if layout_net is None:
            raise NetlistError(f"layout register {layout_name} has no net on {pin}")
        mapped[net] = layout_net

    # dead logic of the old cones
    # Only cells that fed the changed registers alone go; registers, macros
    # and clock cells always stay.
    disconnected = defaultdict(int)
    for layout_name, _ in roots:
        old = layout.instances[layout_name][1].get("D")
        if old is None:
            raise NetlistError(f"layout register {layout_name} has no D pin")
        disconnected[old] += 1
    removed = set()
    kept = set(mapped.values())
    work = list(disconnected)
    while work:
        net = work.pop()
        if net in layout.ports or net in kept:
            continue
        remaining = [sink for sink in layout.sinks.get(net, []) if sink[0] not in removed]
        remaining = len(remaining) - disconnected.get(net, 0)
        if remaining > 0 or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        master, pins = layout.instances[name]
        if name in removed or layout.is_boundary(name) or re.search(r"__(clk|sdlclkp|dlclkp)", master):
            continue
        outputs_used = False
        for pin, other in pins.items():
            if layout.is_output(master, pin) and other != net:
                others = [s for s in layout.sinks.get(other, []) if s[0] not in removed]
                if others or other in layout.ports:
                    outputs_used = True
        if outputs_used:
            continue
        removed.add(name)
        for pin, other in pins.items():
            if not layout.is_output(master, pin):
                work.append(other)

    # change list
    lines = []
    for name in sorted(removed):
        lines.append(f"remove {name}")
    new_nets = {}
    for name in sorted(cone):
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if net in mapped or net in ties:
                continue
            new_nets.setdefault(net, PREFIX + net)
    for net in sorted(set(new_nets.values())):
        lines.append(f"net {net}")
    tie_count = 0
    for name in sorted(cone):
        master, pins = new.instances[name]
        lines.append(f"cell {PREFIX}{name} {master}")
        for pin, net in sorted(pins.items()):
            if net in ties:
                tie_count += 1
                tie = f"{PREFIX}tie_{tie_count}"
                tie_net = f"{tie}_net"
                lines.append(f"cell {tie} {TIE_MASTER}")
                lines.append(f"net {tie_net}")
                lines.append(f"connect {tie} {ties[net]} {tie_net}")
                lines.append(f"connect {PREFIX}{name} {pin} {tie_net}")
            elif net in mapped:
                lines.append(f"connect {PREFIX}{name} {pin} {mapped[net]}")
            else:
                lines.append(f"connect {PREFIX}{name} {pin} {new_nets[net]}")
    for layout_name, net in roots:
        lines.append(f"disconnect {layout_name} D")
        if net in mapped:
            lines.append(f"connect {layout_name} D {mapped[net]}")
        elif net in ties:
            raise NetlistError(f"register {layout_name} takes a constant; not handled")
        else:
            lines.append(f"connect {layout_name} D {new_nets[net]}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    classes = Counter(re.sub(r"_\d+$", "", new.instances[name][0].split("__")[-1]) for name in cone)
    removed_classes = Counter(re.sub(r"_\d+$", "", layout.instances[name][0].split("__")[-1]) for name in removed)
    with open(arguments.summary, "w") as handle:
        handle.write(f"changed registers {len(roots)}\n")
        for layout_name, _ in roots:
            handle.write(f"  {layout_name}\n")
        handle.write(f"cells added {len(cone) + tie_count} (cone {len(cone)}, tie cells {tie_count})\n")
        handle.write(f"cells removed {len(removed)}\n")
        handle.write(f"cone inputs {len(boundary_nets) + len(reused)}: {len(mapped) - len(reused)} register and port nets, "
                     f"{len(reused)} logic nets taken from the layout, {len(ties)} constants\n")
        handle.write("added by kind: " + ", ".join(f"{k} {v}" for k, v in classes.most_common()) + "\n")
        handle.write("removed by kind: " + ", ".join(f"{k} {v}" for k, v in removed_classes.most_common()) + "\n")
    print(open(arguments.summary).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)

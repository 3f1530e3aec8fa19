#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys

# targets
UTILIZATION_PCT = 45.0
# placement buffers and later repair come on top of the floorplan's share
UTILIZATION_GROWTH_PCT = 10.0
OUTLINE_RATIO = 1.6
TOP_SIGNAL_LAYER = "met4"
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
SCAN_CHAINS = 8
# longest chain less shortest
CHAIN_SPREAD = 4
# loads on the scan_en port's own net, above which it has no buffer tree
SCAN_ENABLE_FANOUT = 20
# register to its pin, Manhattan from the cell centre
WEST_REGISTER_REACH_UM = 50.0
CHAIN_END_REACH_UM = 150.0
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TURNED = {"W", "E", "FW", "FE"}
PIN_SIDES = [
    (r"fe_", "west", "met3"),
    (r"img_", "east", "met3"),
    (r"ahb_|clk_core$|hclk$|core_rst_n$|hresetn$", "north", "met4"),
    (r"beam_", "north", "met4"),
    (r"scan_|test_mode$", "south", "met4"),
]
PADDED = re.compile(r"__(se?df[a-z]+_\d+|s?dlclkp_\d+|mux4_\d+|conb_1)$")
PLAIN_FLOP = re.compile(r"__e?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"__se?df[a-z]+_\d+$")
FILL = re.compile(r"__fill_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
BUFFER = re.compile(r"__(?:buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"__(?:inv|clkinv|clkinvlp|bufinv)_\d+$")
SYNC_FIRST_STAGE = re.compile(r"_sync\.meta\$|_reset\.stage\\?\[0\\?\]\$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", pin_body):
                    for rect in re.findall(r"RECT ([^;]*);", rects):
                        pins.setdefault(pin, []).append((layer, [float(v) for v in rect.split()]))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": kind.group(1).strip() if kind else "", "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def transform(rect, orient, width, height):
    # rect in master coordinates to the placed bounding box, origin at its lower left
    x1, y1, x2, y2 = rect
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        points.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (a, b), (c, d) = points
    return min(a, c), min(b, d), max(a, c), max(b, d)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="CORE_UTILIZATION")
    parser.add_argument("--aspect-ratio", type=float, required=True, help="DIE_ASPECT_RATIO")
    parser.add_argument("--max-layer", required=True, help="MAX_ROUTING_LAYER")
    parser.add_argument("--cell-area", type=float, help="cell area that sized the core of a stand-in netlist")
    parser.add_argument("--die-size", nargs=2, type=float, help="the die that integration holds, in um")
    parser.add_argument("--guides", help="global routing guides")
    args = parser.parse_args()

    # settings
    if args.utilization != UTILIZATION_PCT:
        fail(f"CORE_UTILIZATION is {args.utilization}, target {UTILIZATION_PCT}")
    if abs(1 / args.aspect_ratio - OUTLINE_RATIO) > 0.01:
        fail(f"DIE_ASPECT_RATIO {args.aspect_ratio} is not {OUTLINE_RATIO}:1")
    if args.max_layer != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {args.max_layer}, target {TOP_SIGNAL_LAYER}")

    lef = read_lef(args.lef)
    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = [(int(x), int(y), int(count), int(step), site)
            for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail("no placement rows")
        return 1
    site_width = rows[0][3]
    row_height = round(lef_site_height(args.lef, rows[0][4]) * dbu)
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height]
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu

    # components
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+(?: \S+)?)*? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        if master not in lef:
            fail(f"{name}: master {master} not in the LEF")
            continue
        width, height = lef[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        components.append({"name": name, "master": master, "x": int(x), "y": int(y), "orient": orient,
                           "w": round(width * dbu), "h": round(height * dbu)})
    unplaced = len(re.findall(r"^\s*- \S+ \S+ ;", section(text, "COMPONENTS"), re.M))
    if unplaced:
        fail(f"{unplaced} components unplaced")

    # outline
    # the die is what integration sees: its width lies within one site of 1.6 times its height
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    note(f"die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.4f}:1; "
         f"core {core_width:.2f} x {core_height:.2f} um, {core_width / core_height:.3f}:1")
    if args.die_size and (abs(die_width - args.die_size[0]) > 0.001 or abs(die_height - args.die_size[1]) > 0.001):
        fail(f"die {die_width:.2f} x {die_height:.2f} um, not the {args.die_size[0]:.2f} x {args.die_size[1]:.2f} um "
             f"that integration holds")
    if abs(die_width - OUTLINE_RATIO * die_height) > site_width / dbu:
        fail(f"die {die_width / die_height:.4f}:1, {die_width - OUTLINE_RATIO * die_height:+.2f} um from "
             f"{OUTLINE_RATIO}:1 in width, more than one site")

    # utilization
    area = {"macro": 0.0, "tap": 0.0, "cell": 0.0}
    for c in components:
        kind = lef[c["master"]]["class"]
        a = c["w"] * c["h"] / dbu / dbu
        if kind.startswith("BLOCK"):
            area["macro"] += a
        elif kind == "CORE WELLTAP":
            area["tap"] += a
        elif not FILL.search(c["master"]):
            area["cell"] += a
    cells = area["cell"]
    if args.cell_area:
        note(f"cells counted as {args.cell_area:.0f} um2 in place of the {cells:.0f} um2 placed (stand-in netlist)")
        cells = args.cell_area
    utilization = 100 * (area["macro"] + area["tap"] + cells) / (core_width * core_height)
    note(f"utilization {utilization:.2f}% (macros {area['macro']:.0f}, cells {cells:.0f}, taps {area['tap']:.0f} um2)")
    if not UTILIZATION_PCT - 1.0 <= utilization <= UTILIZATION_PCT + UTILIZATION_GROWTH_PCT:
        fail(f"utilization {utilization:.2f}% outside {UTILIZATION_PCT - 1.0} to {UTILIZATION_PCT + UTILIZATION_GROWTH_PCT}%")

    # reserved met4 tracks
    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER met4 ;", text, re.M)
    reserved = []
    if not tracks:
        fail("no met4 tracks")
    else:
        start, count, step = (int(v) for v in tracks.groups())
        reserved = [start + 4 * k * step for k in range((count + 3) // 4)]
    macros = [c for c in components if c["master"] == SRAM]
    blockages = {}
    for x1, y1, x2, y2 in re.findall(r"- LAYER met4 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        blockages.setdefault((int(x1) + int(x2)) // 2, []).append((int(y1), int(y2)))
    open_tracks = []
    for x in reserved:
        spans = sorted(blockages.get(x, []) + [(m["y"], m["y"] + m["h"]) for m in macros if m["x"] < x < m["x"] + m["w"]])
        covered = die[1]
        for low, high in spans:
            if low > covered:
                break
            covered = max(covered, high)
        if covered < die[3]:
            open_tracks.append(x / dbu)
    note(f"{len(reserved)} reserved met4 tracks")
    if open_tracks:
        fail(f"{len(open_tracks)} reserved met4 tracks not blocked outside the macros, first at x = {open_tracks[0]} um")

    # met4 supply straps
    half_track = round(0.15 * dbu)
    for width, x1, x2 in re.findall(r"(?:ROUTED|NEW) met4 (\d+) \+ SHAPE \S+ \( (-?\d+) -?\d+ \) \( (\S+) \S+ \)", section(text, "SPECIALNETS")):
        x2 = x1 if x2 == "*" else x2
        low, high = min(int(x1), int(x2)) - int(width) // 2, max(int(x1), int(x2)) + int(width) // 2
        crossed = [x for x in reserved if low < x + half_track and high > x - half_track]
        if crossed:
            fail(f"met4 supply wire covers the reserved track at x = {crossed[0] / dbu} um")
            break

    # macros
    if len(macros) != 8:
        fail(f"{len(macros)} instances of {SRAM}, expected 8")
    columns = sorted({m["x"] for m in macros})
    rows_y = sorted({m["y"] for m in macros})
    for m in macros:
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", m["name"])
        if not bank:
            fail(f"{m['name']}: no bank number")
            continue
        bank = int(bank.group(1))
        if m["orient"] not in TURNED:
            fail(f"bank {bank}: orientation {m['orient']} is not a quarter turn")
            continue
        pair, source = divmod(bank, 4)
        column = 2 * pair + source % 2
        row = source // 2
        if len(columns) != 4 or len(rows_y) != 2 or m["x"] != columns[column] or m["y"] != rows_y[row]:
            fail(f"bank {bank}: not in column {column} and row {row}")
        width, height = lef[SRAM]["size"]
        read = transform(lef[SRAM]["pins"]["dout1[0]"][0][1], m["orient"], width, height)
        port1 = transform(lef[SRAM]["pins"]["csb1"][0][1], m["orient"], width, height)
        read_side = "east" if read[0] > height / 2 else "west"
        port1_side = "north" if port1[1] > width / 2 else "south"
        if read_side != ("east" if source % 2 == 0 else "west"):
            fail(f"bank {bank}: dout1 faces {read_side}, away from its read channel")
        if port1_side != ("north" if row == 0 else "south"):
            fail(f"bank {bank}: port 1 faces {port1_side}, away from the middle channel")
        # each met4 pin band and its access wire stay clear of the reserved tracks:
        # met4 width / 2 + spacing from the pins, and a via landing more outside
        shapes = [transform(rect, m["orient"], width, height) for pin, pin_shapes in lef[SRAM]["pins"].items()
                  for layer, rect in pin_shapes if layer == "met4" and pin not in ("vccd1", "vssd1")]
        west = [m["x"] + round(b[i] * dbu) for b in shapes if b[0] < height / 2 for i in (0, 2)]
        east = [m["x"] + round(b[i] * dbu) for b in shapes if b[0] >= height / 2 for i in (0, 2)]
        keep = round(0.45 * dbu)
        access = round(0.75 * dbu)
        hit = [x for x in reserved if min(west) - access < x < max(west) + keep or min(east) - keep < x < max(east) + access]
        if hit:
            fail(f"bank {bank}: reserved track at x = {hit[0] / dbu} um crosses a met4 pin band or its access")
        outside = [x for x in reserved if x <= min(west)], [x for x in reserved if x >= max(east)]
        clearance = min(min(west) - max(outside[0], default=die[0]), min(outside[1], default=die[2]) - max(east)) / dbu
        inside = [x for x in reserved if m["x"] < x < m["x"] + m["w"]]
        note(f"bank {bank}: {m['orient']} at ({m['x'] / dbu:.3f}, {m['y'] / dbu:.3f}), pin bands {clearance:.2f} um from the reserved tracks, {len(inside)} tracks under the macro")

    # keep-outs
    cells_by_row = {}
    for c in components:
        if lef[c["master"]]["class"].startswith("CORE"):
            cells_by_row.setdefault(c["y"], []).append(c)
    crowded = []
    for row_cells in cells_by_row.values():
        row_cells.sort(key=lambda c: c["x"])
        for left, right in zip(row_cells, row_cells[1:]):
            if FILL.search(left["master"]) or FILL.search(right["master"]):
                continue
            gap = right["x"] - (left["x"] + left["w"])
            needed = site_width * (bool(PADDED.search(left["master"])) + bool(PADDED.search(right["master"])))
            if gap < needed:
                crowded.append(f"{left['name']} and {right['name']}")
    padded = sum(1 for c in components if PADDED.search(c["master"]))
    note(f"{padded} padded cells")
    if crowded:
        fail(f"{len(crowded)} padded cells without a free site beside them, first {crowded[0]}")

    # pins
    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section(text, "PINS"), re.S | re.M):
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if "USE POWER" in body or "USE GROUND" in body or "SPECIAL" in body:
            continue
        if not layer or not place:
            fail(f"pin {name} is not placed")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        half = abs(int(layer.group(2)))
        side = min(("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y), key=lambda s: s[1])[0]
        direction = re.search(r"DIRECTION (\S+)", body)
        pins[name] = (side, layer.group(1), x, y, half if side in ("north", "south") else 0,
                      direction.group(1) if direction else "")
    first_macro = min((m["x"] for m in macros), default=die[2])
    for name, (side, layer, x, y, half, _) in sorted(pins.items()):
        rule = next((r for r in PIN_SIDES if re.match(r[0], name)), None)
        if rule is None:
            fail(f"pin {name} has no side in the plan")
            continue
        if (side, layer) != rule[1:]:
            fail(f"pin {name} on the {side} edge on {layer}, target {rule[1]} on {rule[2]}")
        if layer == "met4" and any(abs(x - r) < half + round(0.15 * dbu) for r in reserved):
            fail(f"pin {name} lies on a reserved met4 track at x = {x / dbu}")
        if layer not in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(TOP_SIGNAL_LAYER) + 1]:
            fail(f"pin {name} on {layer}, above {TOP_SIGNAL_LAYER}")
        if name.startswith("beam_") and x > first_macro:
            fail(f"pin {name} not above the west region")
    for prefix in ("fe_", "img_"):
        ys = [p[3] for n, p in pins.items() if n.startswith(prefix)]
        if ys and abs((min(ys) + max(ys)) / 2 - (die[1] + die[3]) / 2) > 0.1 * (die[3] - die[1]):
            fail(f"{prefix} pins not at mid height")
    if len(columns) == 4 and "clk_core" in pins:
        corridor = (columns[1] + macros[0]["w"], columns[2])
        if not corridor[0] <= pins["clk_core"][2] <= corridor[1]:
            fail("clk_core is not above the corridor")
    note(f"{len(pins)} signal pins")

    # scan
    plain = [c["name"] for c in components if PLAIN_FLOP.search(c["master"])]
    scan = [c for c in components if SCAN_FLOP.search(c["master"])]
    note(f"{len(scan)} scan flops")
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")
    nets, pin_net = read_nets(text)
    ends = trace_chains(nets, pin_net, components, scan)
    west_registers(nets, pin_net, components, pins, dbu)
    chain_ends(ends, components, pins, dbu)

    # routing layers
    allowed = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(TOP_SIGNAL_LAYER) + 1]
    used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "NETS")))
    above = used - set(allowed)
    if above:
        fail(f"signal wires on {', '.join(sorted(above))}")
    if args.guides:
        guide_layers = set(re.findall(r"^-?\d+ -?\d+ -?\d+ -?\d+ (\S+)$", open(args.guides).read(), re.M))
        note(f"guides on {', '.join(sorted(guide_layers))}")
        if guide_layers - set(allowed):
            fail(f"routing guides on {', '.join(sorted(guide_layers - set(allowed)))}")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the floorplan and scan targets missed")
    return 1 if failures else 0


def lef_site_height(paths, site):
    for path in paths:
        match = re.search(rf"SITE {site}\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", open(path).read(), re.S)
        if match:
            return float(match.group(1))
    return 2.72


def read_nets(text):
    nets = {}
    pin_net = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        members = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        nets[name] = members
        for member in members:
            pin_net[member] = name
    return nets, pin_net


def centre(component, dbu):
    return ((component["x"] + component["w"] / 2) / dbu, (component["y"] + component["h"] / 2) / dbu)


def reach(component, pin, dbu):
    x, y = centre(component, dbu)
    return abs(x - pin[2] / dbu) + abs(y - pin[3] / dbu)


def distribution(values):
    ordered = sorted(values)
    return (f"min {ordered[0]:.1f}, median {ordered[len(ordered) // 2]:.1f}, "
            f"90% {ordered[math.ceil(0.9 * len(ordered)) - 1]:.1f}, max {ordered[-1]:.1f} um")


def west_registers(nets, pin_net, components, pins, dbu):
    # the flop whose D a west input reaches, or whose Q drives a west output,
    # through buffers and inverter pairs alone
    by_name = {c["name"]: c for c in components}
    flop = re.compile(r"__s?e?df[a-z]+_\d+$")

    def buffered(net, pin_name, towards_load, inverted=False, depth=0):
        # repair may leave inverter pairs, so an even count of inverters is kept
        found = []
        for comp, pin in nets.get(net, []):
            cell = by_name[comp]["master"] if comp in by_name else ""
            repeater = (BUFFER.search(cell) or INVERTER.search(cell)) and depth < 16
            output = "X" if BUFFER.search(cell) else "Y"
            flips = inverted ^ bool(INVERTER.search(cell))
            if towards_load and pin == "A" and repeater:
                found += buffered(pin_net.get((comp, output)), pin_name, True, flips, depth + 1)
            elif not towards_load and pin == output and repeater:
                found += buffered(pin_net.get((comp, "A")), pin_name, False, flips, depth + 1)
            elif pin == pin_name and flop.search(cell) and not inverted:
                found.append(comp)
        return found

    reaches = []
    for name, pin in sorted(pins.items()):
        if pin[0] != "west":
            continue
        net = pin_net.get(("PIN", name))
        if pin[5] == "INPUT":
            registers = buffered(net, "D", True)
        else:
            registers = buffered(net, "Q", False)
        if not registers:
            fail(f"west port {name} reaches no register through buffers alone")
            continue
        for register in registers:
            distance = reach(by_name[register], pin, dbu)
            register = register.replace("\\", "")
            reaches.append(distance)
            note(f"west register {register} {distance:7.1f} um from {name}")
            if distance > WEST_REGISTER_REACH_UM:
                fail(f"west register {register} {distance:.1f} um from {name}, over {WEST_REGISTER_REACH_UM:.0f} um")
    if reaches:
        note(f"{len(reaches)} west registers from their pins: {distribution(reaches)}")


def chain_ends(ends, components, pins, dbu):
    by_name = {c["name"]: c for c in components}
    reaches = []
    for k, (head, tail) in sorted(ends.items()):
        for flop, port in ((head, f"scan_in[{k}]"), (tail, f"scan_out[{k}]")):
            if port not in pins:
                fail(f"chain {k}: no pin {port}")
                continue
            distance = reach(by_name[flop], pins[port], dbu)
            flop = flop.replace("\\", "")
            reaches.append(distance)
            note(f"chain {k} {'head' if port.startswith('scan_in') else 'tail'} {flop} {distance:7.1f} um from {port}")
            if distance > CHAIN_END_REACH_UM:
                fail(f"chain {k}: {flop} {distance:.1f} um from {port}, over {CHAIN_END_REACH_UM:.0f} um")
    if reaches:
        note(f"{len(reaches)} chain heads and tails from their pins: {distribution(reaches)}")


def trace_chains(nets, pin_net, components, scan):
    master = {c["name"]: c["master"] for c in components}

    def loads(net, inverted=False, depth=0):
        # pins on a net, through buffers and inverters
        found = []
        for comp, pin in nets.get(net, []):
            cell = master.get(comp, "")
            if pin == "A" and (BUFFER.search(cell) or INVERTER.search(cell)) and depth < 64:
                output = pin_net.get((comp, "X" if BUFFER.search(cell) else "Y"))
                found += loads(output, inverted ^ bool(INVERTER.search(cell)), depth + 1)
            else:
                found.append((comp, pin, inverted))
        return found

    def clock_port(comp):
        # clock port of a flop or latch, back through clock gates, buffers and inverters
        net = pin_net.get((comp, "GATE_N" if LOCKUP.search(master[comp]) else "CLK"))
        for _ in range(64):
            members = nets.get(net, [])
            port = next((pin for c, pin in members if c == "PIN"), None)
            if port:
                return port
            driver = next(((c, pin) for c, pin in members if pin in ("X", "Y", "GCLK")), None)
            if driver is None:
                return None
            net = pin_net.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        return None

    scan_names = {c["name"] for c in scan}
    on_chain = set()
    lengths = []
    lockups = 0
    ends = {}
    for k in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        elements = []
        inverted = False
        complete = False
        while net is not None and len(elements) <= len(scan_names) + 100:
            found = loads(net)
            if any(c == "PIN" and p == f"scan_out[{k}]" for c, p, _ in found):
                complete = True
                inverted ^= next(i for c, p, i in found if c == "PIN" and p == f"scan_out[{k}]")
                break
            steps = [(c, i) for c, p, i in found
                     if (p == "SCD" and c in scan_names) or (p == "D" and LOCKUP.search(master.get(c, "")))]
            if len(steps) != 1:
                fail(f"chain {k}: {len(steps)} scan inputs after {elements[-1] if elements else f'scan_in[{k}]'}")
                break
            comp, step_inverted = steps[0]
            if comp in on_chain:
                fail(f"chain {k}: {comp} is on a chain twice")
                break
            inverted ^= step_inverted
            elements.append(comp)
            if comp in scan_names:
                on_chain.add(comp)
            net = pin_net.get((comp, "Q"))
        if not complete:
            fail(f"chain {k} does not reach scan_out[{k}] from scan_in[{k}]")
        if inverted:
            fail(f"chain {k} inverts between scan_in[{k}] and scan_out[{k}]")

        # domains and lockup latches
        flops = [e for e in elements if e in scan_names]
        lengths.append(len(flops))
        if complete and flops:
            ends[k] = (flops[0], flops[-1])
        lockups += len(elements) - len(flops)
        for before, after in zip(elements, elements[1:]):
            if before in scan_names and after in scan_names and clock_port(before) != clock_port(after):
                fail(f"chain {k}: {before} ({clock_port(before)}) shifts into {after} ({clock_port(after)}) without a lockup latch")
            if LOCKUP.search(master[after]) and before in scan_names and clock_port(after) != clock_port(before):
                fail(f"chain {k}: lockup latch {after} is not clocked by {clock_port(before)}, which launches into it")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            fail(f"chain {k} ends on the first synchronizer stage {flops[-1]}")

    # shift enable
    enable_net = pin_net.get(("PIN", "scan_en"))
    enabled = {c for c, p, i in loads(enable_net) if p == "SCE" and not i}
    direct = len([c for c, p in nets.get(enable_net, []) if c != "PIN"])
    note(f"scan_en drives {direct} loads on its own net")
    if direct > SCAN_ENABLE_FANOUT:
        fail(f"scan_en drives {direct} loads without a buffer tree")
    if scan_names - enabled:
        fail(f"{len(scan_names - enabled)} scan flops whose SCE is not scan_en, first {sorted(scan_names - enabled)[0]}")

    note(f"chain lengths {', '.join(str(n) for n in lengths)}, {lockups} lockup latches, "
         f"{len(on_chain)} of {len(scan_names)} scan flops on chains")
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        fail(f"chains range from {min(lengths)} to {max(lengths)} flops, more than {CHAIN_SPREAD} apart")
    if len(on_chain) != len(scan_names):
        fail(f"{len(scan_names) - len(on_chain)} scan flops on no chain")
    return ends


if __name__ == "__main__":
    sys.exit(main())

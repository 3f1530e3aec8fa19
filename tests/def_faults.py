#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import rules_report  # noqa: E402


def outside_macros(design, box):
    for component in design.components.values():
        if design.lef.masters[component["master"]]["class"].startswith("BLOCK") and \
                rules_report.overlaps(box, component["box"]):
            return False
    return True


def reserved_fault(design):
    # a met4 jog onto the nearest reserved track beside a vertical signal wire
    tracks, start, pitch = rules_report.reserved_tracks(design, "met4")
    half = rules_report.layer_width(design, "met4") // 2
    for net in design.nets.values():
        if net["special"] or net["use"] != "SIGNAL":
            continue
        for layer, box, kind in net["shapes"]:
            if layer != "met4" or kind != "wire" or box[3] - box[1] < 4000:
                continue
            centre = int(round((box[0] + box[2]) / 2))
            index = min(max(round((centre - start) / pitch), 0), len(tracks) - 1)
            x = tracks[index]
            y_low, y_high = int(box[1]) + 1000, int(box[3]) - 1000
            if outside_macros(design, (x - half, y_low, x + half, y_high)):
                return net["name"], f"NEW met4 ( {x} {y_low} ) ( * {y_high} )", \
                    f"met4 wire of {net['name']} at x = {x / design.dbu:.3f} um, a reserved track"
    raise rules_report.ParseError("no vertical met4 signal wire outside the macros to copy")


def trunk_fault(design):
    # the longest trunk wire of a gate's tap net or of a buffer net feeding
    # only gates, repeated on met2
    network, buffers, drivers = rules_report.clock_network(design, ["clk_core"])
    candidates = []
    for net_name in sorted(rules_report.trunk_nets(design, network, buffers, drivers)):
        kind, driver = drivers[net_name]
        if kind == "gate":
            role = f"tap net of clock gate {driver}"
        elif kind == "buffer" and not rules_report.feeds_buffers(design, net_name, buffers):
            role = f"net of buffer {driver}, which feeds only clock gates"
        else:
            continue
        for layer, box, shape_kind in design.nets[net_name]["shapes"]:
            if shape_kind == "wire" and layer in ("met3", "met4"):
                length = max(box[2] - box[0], box[3] - box[1])
                candidates.append((-length, net_name, layer, box, role))
    if not candidates:
        raise rules_report.ParseError("no routed gate tap net or buffer net feeding only gates")
    _, net_name, layer, box, role = min(candidates)
    box = [int(round(value)) for value in box]
    if box[2] - box[0] >= box[3] - box[1]:
        y = (box[1] + box[3]) // 2
        text = f"NEW met2 ( {box[0]} {y} ) ( {box[2]} * )"
    else:
        x = (box[0] + box[2]) // 2
        text = f"NEW met2 ( {x} {box[1]} ) ( * {box[3]} )"
    return net_name, text, f"met2 copy of a {layer} wire of trunk net {net_name}, the {role}"


def padding_fault(design):
    # the nearest logic cell east of a padded cell, pushed against it
    rows = {}
    for name, component in design.components.items():
        rows.setdefault(component["box"][1], []).append((component["box"][0], name))
    for name in sorted(design.components):
        component = design.components[name]
        if not rules_report.PADDED.search(component["master"]):
            continue
        row = sorted(rows[component["box"][1]])
        for x, other in row:
            master = design.components[other]["master"]
            if x < component["box"][2] or other == name:
                continue
            pins = design.lef.masters[master]["pins"].values()
            if design.lef.masters[master]["class"] != "CORE" or rules_report.PADDED.search(master) or \
                    all(pin["use"] in ("POWER", "GROUND") for pin in pins):
                continue
            if x - component["box"][2] > 20 * design.rows[0][4]:
                break
            return other, component["box"][2], f"{other} ({master}) moved against the east side of {name}"
    raise rules_report.ParseError("no padded cell with a neighbour to push")


def detach_fault(design):
    # bank 0's port 0 clock pin taken off the tree
    for name, component in sorted(design.components.items()):
        if design.lef.masters[component["master"]]["class"].startswith("BLOCK") and "clk0" in component["nets"]:
            return name, component["nets"]["clk0"], f"{name}/clk0 taken off net {component['nets']['clk0']}"
    raise rules_report.ParseError("no macro with a clk0 pin on a net")


def main():
    parser = argparse.ArgumentParser(description="Copy of a routed DEF with one planted fault.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kind", required=True, choices=["reserved", "trunk", "padding", "detach"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lef = rules_report.Lef()
        for path in arguments.lef:
            lef.read(path)
        design = rules_report.read_def(arguments.def_file, lef)
        if arguments.kind == "reserved":
            target, addition, note = reserved_fault(design)
        elif arguments.kind == "trunk":
            target, addition, note = trunk_fault(design)
        elif arguments.kind == "padding":
            target, new_x, note = padding_fault(design)
        else:
            target, net_name, note = detach_fault(design)
    except (rules_report.ParseError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: no fault planted: {error}", file=sys.stderr)
        return 2

    target_net = net_name if arguments.kind == "detach" else target
    planted = False
    section = None
    with open(arguments.def_file) as source, open(arguments.out, "w") as copy:
        for line in source:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section in ("NETS", "TARGET") and stripped.startswith("- "):
                section = "TARGET" if stripped.split()[1] == target_net else "NETS"
            if planted:
                pass
            elif arguments.kind in ("reserved", "trunk") and section == "TARGET" and stripped.startswith("+ ROUTED "):
                copy.write(line)
                line = f"      {addition}\n"
                planted = True
            elif arguments.kind == "padding" and section == "COMPONENTS" and stripped.startswith("- ") and \
                    stripped.split()[1] == target:
                line, count = re.subn(r"(\+ (?:PLACED|FIXED) \( )-?\d+ ", lambda match: f"{match.group(1)}{new_x} ",
                                      line, count=1)
                planted = count == 1
            elif arguments.kind == "detach" and section == "TARGET" and f"( {target} clk0 )" in line:
                line = line.replace(f"( {target} clk0 ) ", "").replace(f"( {target} clk0 )", "")
                planted = True
            copy.write(line)
    if not planted:
        print(f"ERROR: the fault could not be written into the copy ({note})", file=sys.stderr)
        return 2
    print(f"planted: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

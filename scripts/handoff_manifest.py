#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CORNER = re.compile(r"^(ss|tt|ff)_(n?\d+)C_(\d)v(\d+)$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)", re.MULTILINE)
PROCESS = {"ss": "slow", "tt": "typical", "ff": "fast"}
EXTRACTION = {"ss": "maximum", "tt": "nominal", "ff": "minimum"}


def condition(corner):
    match = CORNER.match(corner)
    if not match:
        raise ValueError(f"cannot read the corner {corner}")
    process, temperature, volts, hundredths = match.groups()
    return process, f"{PROCESS[process]} corner, {volts}.{hundredths} V, {int(temperature.replace('n', '-'))} C"


def clocks(path):
    with open(path) as handle:
        found = CLOCK.findall(handle.read())
    if not found:
        raise ValueError(f"no clock in {path}")
    return ", ".join(f"{name} {float(period):g} ns" for name, period in found)


def entries(folder, top, corners, grades, layout_grade, modes, macro):
    rows = [(f"{top}.gds", f"layout of the block, with the layouts of the cells and of the {macro} macros merged in")]
    rows.append((f"{top}.lef", "abstract of the block: outline, pins and obstructions"))
    for corner in corners:
        process, text = condition(corner)
        rows.append((f"{top}_{corner}.lib", f"timing view at the {text}, functional mode at the {layout_grade} MHz grade, "
                                            "from the sign-off parasitics"))
    rows.append((f"{top}.v", "routed netlist without fill, decap and tap cells, for timing"))
    rows.append((f"{top}_lvs.v", "power-aware netlist of every placed instance, for LVS"))
    for corner in corners:
        process, text = condition(corner)
        rows.append((f"{top}_{corner}.spef", f"sign-off parasitics of the {EXTRACTION[process]} extraction, "
                                             f"for the {text}"))
    for grade in grades:
        name = f"{top}_func_{grade}.sdc"
        rows.append((name, f"constraints of the functional mode at the {grade} MHz grade "
                           f"({clocks(os.path.join(folder, name))}) as written from the final database, "
                           "port budgets on the clock arrival at a register"))
    for mode in modes:
        rows.append((f"{top}_{mode}.sdc", f"constraints of the {mode} mode as written from the final database, "
                                          "port budgets on the clock arrival at a register"))
    rows.append(("rules_report.py", "product rules script"))
    rows.append(("rules_report.txt", "product rules report on the routed block"))
    for grade in grades:
        rows.append((f"readback_{grade}.txt", f"read-back of these views with the open tools under the {grade} MHz "
                                              "constraints, and its agreement with that grade's sign-off"))
    return rows


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--layout-grade", required=True)
    parser.add_argument("--shared-modes", nargs="*", default=[])
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows = entries(arguments.dir, arguments.top, arguments.corners, arguments.grades, arguments.layout_grade,
                       arguments.shared_modes, arguments.macro)
    except OSError as error:
        print(f"ERROR: missing {error.filename}", file=sys.stderr)
        return 1
    except ValueError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    missing = [name for name, _ in rows if not os.path.isfile(os.path.join(arguments.dir, name))
               or os.path.getsize(os.path.join(arguments.dir, name)) == 0]
    if missing:
        print(f"ERROR: missing or empty in {arguments.dir}: {' '.join(missing)}", file=sys.stderr)
        return 1

    rules = open(os.path.join(arguments.dir, "rules_report.txt")).read().rstrip().splitlines()[-1]
    table = [(name, text, f"{os.path.getsize(os.path.join(arguments.dir, name)):,}",
              digest(os.path.join(arguments.dir, name))) for name, text in rows]
    heads = ("File", "Content", "Bytes", "SHA-256")
    widths = [max(len(head), *(len(row[column]) for row in table)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"{arguments.top} hand-off views", "=" * len(f"{arguments.top} hand-off views"), ""]
    reports = " and ".join(f"readback_{grade}.txt" for grade in arguments.grades)
    lines.append(f"make handoff built these views from the final database and the parasitics of the last sign-off "
                 f"run at the {arguments.layout_grade} MHz grade, wrote the functional constraints of every grade "
                 f"of clk_core, and read each back with the open tools against that grade's sign-off; {reports} "
                 f"hold the figures. The rules report ends with: {rules}")
    lines.append("")
    lines.append(rule)
    lines.append("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append(rule)
    lines.extend("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table)
    lines.append(rule)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(table)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CORNER = re.compile(r"^(ss|tt|ff)_(n?\d+)C_(\d)v(\d+)$")
PROCESS = {"ss": "slow", "tt": "typical", "ff": "fast"}
EXTRACTION = {"ss": "maximum", "tt": "nominal", "ff": "minimum"}


def condition(corner):
    match = CORNER.match(corner)
    if not match:
        raise ValueError(f"cannot read the corner {corner}")
    process, temperature, volts, hundredths = match.groups()
    return process, f"{PROCESS[process]} corner, {volts}.{hundredths} V, {int(temperature.replace('n', '-'))} C"


def entries(top, corners, modes, macro):
    rows = [(f"{top}.gds", f"layout of the block, with the layouts of the cells and of the {macro} macros merged in")]
    rows.append((f"{top}.lef", "abstract of the block: outline, pins and obstructions"))
    for corner in corners:
        process, text = condition(corner)
        rows.append((f"{top}_{corner}.lib", f"timing view at the {text}, functional mode, from the sign-off parasitics"))
    rows.append((f"{top}.v", "routed netlist without fill, decap and tap cells, for timing"))
    rows.append((f"{top}_lvs.v", "power-aware netlist of every placed instance, for LVS"))
    for corner in corners:
        process, text = condition(corner)
        rows.append((f"{top}_{corner}.spef", f"sign-off parasitics of the {EXTRACTION[process]} extraction, "
                                             f"for the {text}"))
    for mode in modes:
        rows.append((f"{top}_{mode}.sdc", f"constraints of the {mode} mode as written from the final database, "
                                          "port budgets on the clock arrival at a register"))
    rows.append(("rules_report.py", "product rules script"))
    rows.append(("rules_report.txt", "product rules report on the routed block"))
    rows.append(("readback.txt", "read-back of these views with the open tools, and its agreement with sign-off"))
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
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows = entries(arguments.top, arguments.corners, arguments.modes, arguments.macro)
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
    lines.append(f"make handoff built these views from the final database and the parasitics of the last sign-off "
                 f"run, and read each back with the open tools; readback.txt holds the figures. The rules report "
                 f"ends with: {rules}")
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

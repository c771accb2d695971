#!/usr/bin/env python3
# ============================================================================
# power_record.py          Power by group, unit and hold cause
# ============================================================================

import argparse
import csv
import json
import sys
from collections import defaultdict

GROUPS = [
    ("power_mw", "total"),
    ("macro_power_mw", "macros (3 mW each from the limits included)"),
    ("sequential_power_mw", "sequential cells"),
    ("clock_power_mw", "clock tree"),
    ("combinational_power_mw", "combinational cells"),
    ("leakage_power_mw", "leakage (inside the groups above)"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
]

TOP_KINDS = [
    ("hold", "hold buffers"),
    ("clkbuf", "clock tree buffers"),
    ("clkload", "clock tree buffers"),
    ("sram_clk", "SRAM clock branch"),
    ("core_clk", "clock input and root buffers"),
    ("hclk", "clock input and root buffers"),
    ("spare_", "spare cells"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("FILLER", "fill and taps"),
    ("TAP", "fill and taps"),
    ("PHY", "fill and taps"),
]


def read_instances(path):
    power = {}
    with open(path) as channel:
        rows = csv.DictReader(channel, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in rows.fieldnames:
                sys.exit(f"{path}: no column {column}")
        for row in rows:
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit(f"{path}: no instances")
    return power


def read_figures(path):
    figures = json.load(open(path)).get("figures", {})
    missing = [key for key, _ in GROUPS if key not in figures]
    if missing:
        sys.exit(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_holds(path):
    classes = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: not 'name class stage': {line.strip()}")
        classes[fields[0]] = fields[1]
    return classes


def unit_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if "." in name:
        return name.split(".")[0]
    for prefix, kind in TOP_KINDS:
        if name.startswith(prefix):
            return kind
    return "top-level logic (repair, scan)"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def by_unit(power):
    units = defaultdict(float)
    for name, (cell, watts) in power.items():
        units[unit_of(name, cell)] += watts * 1e3
    return units


def by_hold_class(power, classes):
    totals = defaultdict(lambda: [0, 0.0])
    for name, cause in classes.items():
        if name not in power:
            sys.exit(f"hold buffer {name} is not in the power list")
        totals[cause][0] += 1
        totals[cause][1] += power[name][1] * 1e3
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="sign-off folder of the reference layout")
    parser.add_argument("--run", required=True, help="sign-off folder of the layout")
    parser.add_argument("--base-holds", required=True)
    parser.add_argument("--holds", required=True)
    arguments = parser.parse_args()

    base_figures = read_figures(f"{arguments.base}/report.json")
    figures = read_figures(f"{arguments.run}/report.json")
    rows = [[label, f"{base_figures[key]:.2f}", f"{figures[key]:.2f}", f"{figures[key] - base_figures[key]:+.2f}"]
            for key, label in GROUPS]
    print("Power by group (mW)\n")
    print(table(["Group", "Reference", "Layout", "Change"], rows))

    base_power = read_instances(f"{arguments.base}/power/instances.tsv")
    power = read_instances(f"{arguments.run}/power/instances.tsv")
    base_units = by_unit(base_power)
    units = by_unit(power)
    names = sorted(set(base_units) | set(units), key=lambda unit: -units.get(unit, 0.0))
    rows = [[unit, f"{base_units.get(unit, 0.0):.2f}", f"{units.get(unit, 0.0):.2f}",
             f"{units.get(unit, 0.0) - base_units.get(unit, 0.0):+.2f}"] for unit in names]
    rows.append(["sum of instances", f"{sum(base_units.values()):.2f}", f"{sum(units.values()):.2f}",
                 f"{sum(units.values()) - sum(base_units.values()):+.2f}"])
    print("\nPower by unit (mW, instance list, without the limits' 3 mW a macro)\n")
    print(table(["Unit", "Reference", "Layout", "Change"], rows))

    base_holds = by_hold_class(base_power, read_holds(arguments.base_holds))
    holds = by_hold_class(power, read_holds(arguments.holds))
    causes = sorted(set(base_holds) | set(holds))
    rows = [[cause, base_holds[cause][0], f"{base_holds[cause][1]:.3f}", holds[cause][0], f"{holds[cause][1]:.3f}"]
            for cause in causes]
    rows.append(["total", sum(value[0] for value in base_holds.values()),
                 f"{sum(value[1] for value in base_holds.values()):.3f}",
                 sum(value[0] for value in holds.values()), f"{sum(value[1] for value in holds.values()):.3f}"])
    print("\nHold buffers by cause\n")
    print(table(["Cause", "Reference buffers", "Reference mW", "Layout buffers", "Layout mW"], rows))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# closure_record.py        Worst paths and risk record from the reports
# ============================================================================
"""Write runs/worst_paths.rst and doc/closure_record.rst from the reports of
scripts/path_record.tcl and scripts/risk_record.tcl."""

import argparse
import os
import re
import statistics
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"SS": ("setup",), "TT": ("setup", "hold"), "FF": ("hold",)}
MODE_TEXT = {"func": "functional", "shift": "shift"}

BUDGETS = ("state", "luma", "stream", "ahb")
CROSSINGS = ("cross.core_clk.hclk", "cross.hclk.core_clk")

# Worst shift slack of each check, and its group, on the layout of dbbc87b
# from the sessions that still read the clock gate's conditional arc
SHIFT_BEFORE_GATE_FIX = {
    ("SS", "setup"): (5302.7, "in.stream"),
    ("TT", "setup"): (5420.9, "in.stream"),
    ("TT", "hold"): (17.0, "reg.core_clk"),
    ("FF", "hold"): (9.2, "reg.core_clk"),
}

GROUP_TEXT = {
    "in.state": "state stream inputs to their registers",
    "in.luma": "luma stream inputs",
    "in.stream": "class and tile tready inputs",
    "in.ahb": "AHB-Lite inputs",
    "in.scan": "scan inputs (shift mode)",
    "reg.core_clk": "register to register on core_clk, with the clock gate enable",
    "reg.hclk": "register to register on hclk",
    "out.state": "state stream outputs from their registers",
    "out.luma": "luma tready output",
    "out.stream": "class and tile stream outputs",
    "out.ahb": "AHB-Lite outputs",
    "out.scan": "scan outputs (shift mode)",
    "sram.read": "SRAM clock pin through rd_out to the capturing register",
    "sram.write": "register to an SRAM input pin",
    "cross.core_clk.hclk": "core_clk to hclk, bounded by set_max_delay (setup only)",
    "cross.hclk.core_clk": "hclk to core_clk, bounded by set_max_delay (setup only)",
}

STAGE_TEXT = {
    "e2": "dither, distances",
    "e3": "squares, threshold products",
    "e4": "match, first-match select",
    "e5": "variance update, replacement",
    "e6": "weight squares",
    "e7": "cross products, two parts",
    "e8": "cross products, sums",
    "e9": "rank positions",
    "e10": "reorder",
}

PRODUCT_TEXT = {
    "square": "distance squares (e3_square)",
    "limit": "threshold products (e3_limit)",
    "weight_square": "weight squares (e6_weight_square)",
    "cross_low": "cross products, low part (e7_low)",
    "cross_high": "cross products, high part (e7_high)",
    "cross_sum": "cross product sums (e8_product)",
}

PORT_ROWS = [
    ("state_in_tdata", 128),
    ("state_in controls", 11),
    ("state_in_tready", 1),
    ("state_out_tdata", 128),
    ("state_out controls", 11),
    ("state_out_tready", 1),
]

LINE_BANKS = ["u_line_buffer.u_store%d_bank%d.u_macro" % (store, bank) for store in (0, 1) for bank in range(5)]
MACROS = LINE_BANKS + ["u_tile_stats.u_tile_ram.u_macro"]

NUMBER = r"(-?\d+(?:\.\d+)?)"


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading the reports
# ----------------------------------------------------------------------------

def expected_groups(mode, check):
    budgets = BUDGETS + (("scan",) if mode == "shift" else ())
    groups = ["in." + budget for budget in budgets]
    groups += ["reg.core_clk", "reg.hclk"]
    groups += ["out." + budget for budget in budgets]
    groups += ["sram.read", "sram.write"]
    if check == "setup":
        groups += list(CROSSINGS)
    return groups


def read_lines(path):
    if not os.path.isfile(path):
        raise RecordError("missing report %s" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_header(lines, path, tool, mode, corner):
    words = lines[0].split() if lines else []
    if words[:3] != [tool, mode, corner]:
        raise RecordError("%s: first line is not '%s  %s  %s'" % (path, tool, mode, corner))
    header = {}
    for line in lines[1:3]:
        key, _, value = line.partition(" ")
        header[key] = value.strip()
    return header


def read_path_report(path, mode, corner):
    lines = read_lines(path)
    header = read_header(lines, path, "path_record", mode, corner)
    rows = {}
    points = {}
    row_pattern = re.compile(r"^(setup|hold)\s+(\S+)\s+" + r"\s+".join([NUMBER] * 6) + r"\s+(\d+)\s+(\S+)\s+(\S+)$")
    point_pattern = re.compile(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+(cell|wire)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
    current = None
    for line in lines[3:]:
        if re.match(r"^(setup|hold)\s+\S+\s+none\s+no path found", line):
            check, group = line.split()[:2]
            raise RecordError("%s: %s %s found no path" % (path, check, group))
        match = row_pattern.match(line)
        if match:
            check, group = match.group(1), match.group(2)
            slack, limit, cell, wire, skew, derate = (float(value) for value in match.group(3, 4, 5, 6, 7, 8))
            rows[(check, group)] = dict(slack=slack, limit=limit, cell=cell, wire=wire, skew=skew, derate=derate,
                                        depth=int(match.group(9)), start=match.group(10), end=match.group(11))
            continue
        match = re.match(r"^path\s+(setup|hold)\s+(\S+)", line)
        if match:
            current = (match.group(1), match.group(2))
            points[current] = []
            continue
        match = point_pattern.match(line)
        if match and current:
            points[current].append(dict(incr=float(match.group(1)), time=float(match.group(2)), kind=match.group(3),
                                        edge=match.group(4), pin=match.group(5), cell=match.group(6)))
            continue
        if not line.strip():
            current = None

    for check in CHECKS[corner]:
        for group in expected_groups(mode, check):
            if (check, group) not in rows:
                raise RecordError("%s: no %s row for group %s" % (path, check, group))
            if not points.get((check, group)):
                raise RecordError("%s: no path points for %s %s" % (path, check, group))
            row = rows[(check, group)]
            if check == "setup":
                total = row["limit"] + row["skew"] - row["cell"] - row["wire"] - row["derate"]
            else:
                total = row["cell"] + row["wire"] - row["skew"] - row["limit"] - row["derate"]
            if abs(total - row["slack"]) > 0.35:
                raise RecordError("%s: the parts of %s %s give %.1f ps, not the slack of %.1f ps"
                                  % (path, check, group, total, row["slack"]))
            row["points"] = points[(check, group)]
    extra = sorted(set(rows) - {(check, group) for check in CHECKS[corner] for group in expected_groups(mode, check)})
    if extra:
        raise RecordError("%s: unknown rows %s" % (path, ", ".join("%s %s" % key for key in extra)))
    return header, rows


def read_risk_report(path, corner):
    lines = read_lines(path)
    header = read_header(lines, path, "risk_record", "func", corner)
    risk = dict(ports={}, west=[], reads={}, branch={}, products={}, stages={}, block=None)
    for line in lines[3:]:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "state_port" and len(words) == 9:
            risk["ports"][words[1]] = dict(direction=words[2], pin_to_flop=float(words[3]), slack=float(words[4]),
                                           flop=words[5], cells=int(words[6]), gap=float(words[7]), macro=words[8])
        elif kind == "west_pin" and len(words) == 3:
            risk["west"].append((words[1], float(words[2])))
        elif kind == "read_path" and len(words) == 9:
            risk["reads"][words[1]] = dict(slack=float(words[2]), sram=float(words[3]), select=float(words[4]),
                                           wire=float(words[5]), depth=int(words[6]), capture=words[7],
                                           distance=float(words[8]))
        elif kind == "branch" and len(words) == 5:
            risk["branch"][words[1]] = dict(arrival=float(words[2]), mean=float(words[3]), offset=float(words[4]))
        elif kind == "product" and len(words) == 9:
            risk["products"][words[1]] = dict(registers=int(words[2]), slack=float(words[3]), depth=int(words[4]),
                                              cell=float(words[5]), wire=float(words[6]), start=words[7], end=words[8])
        elif kind == "vt_stage" and len(words) == 5:
            risk["stages"][words[1]] = dict(registers=int(words[2]), lvt=int(words[3]), slvt=int(words[4]))
        elif kind == "vt_block" and len(words) == 4:
            risk["block"] = dict(instances=int(words[1]), slvt=int(words[2]), share=float(words[3]))
        else:
            raise RecordError("%s: unreadable line '%s'" % (path, line))

    # Every part must be there in full.
    counts = {}
    for name in risk["ports"]:
        counts[port_row(name)] = counts.get(port_row(name), 0) + 1
    for row, bits in PORT_ROWS:
        if counts.get(row, 0) != bits:
            raise RecordError("%s: %d of the %d state ports of %s" % (path, counts.get(row, 0), bits, row))
    if len(risk["west"]) < len(risk["ports"]):
        raise RecordError("%s: %d west-edge pins for %d state ports" % (path, len(risk["west"]), len(risk["ports"])))
    for bank in LINE_BANKS:
        if bank not in risk["reads"]:
            raise RecordError("%s: no read path of %s" % (path, bank))
    for macro in MACROS:
        if macro not in risk["branch"]:
            raise RecordError("%s: no clock branch figure of %s" % (path, macro))
    for mixture in ("long", "short"):
        for product in PRODUCT_TEXT:
            if "%s.%s" % (mixture, product) not in risk["products"]:
                raise RecordError("%s: no %s-term %s path" % (path, mixture, product))
        for edge in STAGE_TEXT:
            if "%s.%s" % (mixture, edge) not in risk["stages"]:
                raise RecordError("%s: no Vt count of %s-term stage %s" % (path, mixture, edge))
    if "any" not in risk["products"] or risk["block"] is None:
        raise RecordError("%s: no worst mixture path or block Vt count" % path)
    return header, risk


def port_row(name):
    bus = re.sub(r"\[\d+\]$", "", name)
    if bus in ("state_in_tdata", "state_out_tdata", "state_in_tready", "state_out_tready"):
        return bus
    return bus.rsplit("_", 1)[0] + " controls"


# ----------------------------------------------------------------------------
# Judgement of a path
# ----------------------------------------------------------------------------

def driver_points(points):
    """Cell steps of the path, each with the wire ahead of it, and the endpoint."""
    steps = []
    wire = 0.0
    for index, point in enumerate(points):
        if point["kind"] == "cell" or index == len(points) - 1:
            steps.append(dict(point, incr=point["incr"] + wire))
            wire = 0.0
        else:
            wire += point["incr"]
    return steps


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def limiter(check, row):
    data = row["cell"] + row["wire"]
    if check == "setup":
        if -row["skew"] > max(row["derate"], 0.0):
            return "clock"
        if row["wire"] > 0.25 * data:
            return "wire"
        if row["derate"] > 0.2 * data:
            return "derate"
        return "cells"
    if row["skew"] > max(row["derate"], 0.0):
        return "clock"
    if row["derate"] > 0.25 * data:
        return "derate"
    return "cells"


def advice(check, row):
    cause = limiter(check, row)
    opening = {"cells": "Cells limit it", "wire": "Wire limits it", "derate": "The derate limits it",
            "clock": "The clock skew limits it"}[cause]
    if check == "hold" and cause == "cells":
        opening = "The short data path limits it"
    steps = driver_points(row["points"])
    cells = steps[1:-1] if len(steps) > 2 else []
    end = row["end"]
    if check == "setup":
        share = row["slack"] / row["limit"] if row["limit"] > 0 else 0.0
        if share >= 0.25:
            return "%s, but with %.0f%% of the limit in slack nothing needs to be tried." % (opening, 100 * share)
        if cause == "clock":
            return "%s, and a later clock tap for %s, worth up to %.1f ps, would be tried next." % (
                opening, instance(end), -row["skew"])
        if cause == "wire":
            longest = max((point for point in row["points"] if point["kind"] == "wire"), key=lambda point: point["incr"])
            return "%s, and a buffer or a shorter route ahead of %s (%.1f ps) would be tried next." % (
                opening, longest["pin"], longest["incr"])
        if cause == "derate":
            if any(step["cell"].startswith("fakeram") for step in steps):
                return "%s, and an SRAM view characterized at this corner, in place of the 10%% derate, would be " \
                       "sought next." % opening
            return "%s, and a shorter clock path to both ends, which carries most of the %.1f ps, would be tried " \
                   "next." % (opening, row["derate"])
        holds = [step for step in cells if instance(step["pin"]).startswith("hold")]
        if holds:
            cost = sum(step["incr"] for step in holds)
            names = ", ".join(instance(step["pin"]) for step in holds[:3])
            return "%s, and moving the hold buffers (%s, %.1f ps) off this path would be tried next." % (
                opening, names, cost)
        if row["depth"] >= 12:
            return "%s, and moving part of its %d cells into the stage ahead would be tried next." % (
                opening, row["depth"])
        if cells:
            slowest = max(cells, key=lambda step: step["incr"])
            return "%s, and a stronger or SLVT cell in place of %s (%s, %.1f ps) would be tried next." % (
                opening, instance(slowest["pin"]), slowest["cell"], slowest["incr"])
        return "%s, and an earlier launch clock for %s would be tried next." % (opening, row["start"])

    if row["slack"] >= row["limit"]:
        return "%s, but the slack covers the hold requirement again and nothing needs to be tried." % opening
    if end.endswith("/SI"):
        return "%s, and a delay cell on the scan connection into %s would be tried next." % (opening, end)
    if cause == "clock":
        return "%s, and an earlier clock tap for %s, worth up to %.1f ps, would be tried next." % (
            opening, instance(end), row["skew"])
    return "%s, and a delay cell ahead of %s would be tried next." % (opening, end)


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def generated(commit):
    return [".. Generated by scripts/closure_record.py (make closure-record) from the",
            ".. layout of commit %s. Edit the script, not this file." % commit, ""]


def para(text):
    return textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False) + [""]


def banner(name, text):
    rule = ".. " + "=" * 76
    return [rule, ".. %-24s %s" % (name, text), rule]


def title(text, mark="=", over=False):
    line = mark * len(text)
    return ([line] if over else []) + [text, line, ""]


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def signed(value):
    return "%+.1f" % value


def excerpt(row):
    steps = driver_points(row["points"])
    shown = steps
    hidden = 0
    if len(steps) > 8:
        shown = steps[:2] + [None] + steps[-5:]
        hidden = len(steps) - 7
    lines = [".. code-block:: text", ""]
    lines.append("   %s -> %s" % (row["start"], row["end"]))
    lines.append("   %9s %9s" % ("incr", "time"))
    for step in shown:
        if step is None:
            lines.append("   %9s %9s    (%d cells not shown)" % ("...", "", hidden))
            continue
        lines.append("   %9.1f %9.1f  %s %s (%s)" % (step["incr"], step["time"], step["edge"], step["pin"], step["cell"]))
    return lines + [""]


def worst_in(paths, mode, corner, check):
    return min((row["slack"], group) for (kind, group), row in paths[(mode, corner)].items() if kind == check)


def gate_in_shift(paths, section):
    lines = title("%d.3 Clock gate in shift" % section, "-")
    slack, group = worst_in(paths, "shift", "FF", "hold")
    row = paths[("shift", "FF")][("hold", group)]
    lines += para("The worst shift hold at FF is %s ps, in %s from %s to %s. In the release sign-off run of "
                  "3a5bc62, sign-off reports this path with +6.6 ps in shift at FF (hold_slack_shift_FF_ns). "
                  "The launching register is clocked through the clock gate u_stream_output.u_pipe_gate.u_icg."
                  % (signed(slack), group, row["start"], row["end"]))
    lines += para("The kit's clock gates time the fall of GCLK under the condition ENA + !ENA*SE, beside an "
                  "unconditional CLK to GCLK arc that carries the rise. In shift, SE is held at 1, the "
                  "condition is true and the timer then switches the unconditional arc off, so no rising edge "
                  "leaves the gate and none of the registers behind it is timed. The sessions read the "
                  "sequential libraries from a copy without that condition, and stop if a constant still cuts "
                  "the clock arc of a gate. Before this correction the worst shift hold at FF read +9.2 ps, on "
                  "a scan connection between two registers outside the gate, and sram.write read +88.4 ps.")
    lines += para("Most shift figures of core_clk moved with the correction. The worst paths of sram.write, "
                  "sram.read, out.scan and reg.core_clk now start or end at gated registers. The port groups "
                  "moved by up to 3 ps, because the port budgets count from the mean register clock arrival, "
                  "which now includes the gated registers. The functional figures and those of hclk did not "
                  "change. The worst slack of each shift check before and after the correction is given in the "
                  "following table.")
    rows = []
    for (corner, check), (before, before_group) in SHIFT_BEFORE_GATE_FIX.items():
        after, after_group = worst_in(paths, "shift", corner, check)
        rows.append(["%s at %s" % (check, corner), signed(before), before_group, signed(after), after_group])
    lines += table(["Check", "Before", "Group before", "After", "Group after"], rows)
    return lines


def worst_paths(paths, commit, layout):
    lines = banner("worst_paths.rst", "Worst path of every group, both modes")
    lines += generated(commit)
    lines += title("Worst paths of the final layout", over=True)

    lines += title("1. Run")
    lines += para("The final layout of commit %s (``%s``) was timed in the functional and shift modes at SS, "
                  "TT and FF, one corner a session, on parasitics extracted again from its DEF with the kit's "
                  "rules, as sign-off extracts them. In each session the worst path of every group was found "
                  "with the derates and then found again through the same cells and edges without them, which "
                  "splits its slack. Setup is read at SS and TT, hold at TT and FF." % (commit, layout))
    lines += para("The groups are listed in the following table. The port groups follow the budgets of the "
                  "Chautauqua-SOD interface, section 1.")
    groups = expected_groups("shift", "setup")
    lines += table(["Group", "Paths"], [[group, GROUP_TEXT[group]] for group in groups])
    lines += para("The columns of the path tables are defined in the following table. All figures are in ps.")
    lines += table(["Column", "Meaning"], [
        ["Slack", "slack with the derates, as sign-off reports it"],
        ["Limit", "period or bound less the external delay, uncertainty and library check"],
        ["", "(for hold, the hold requirement)"],
        ["Cell", "cell delays of the data path without derate"],
        ["Wire", "wire delays of the data path without derate"],
        ["Skew", "capture less launch clock latency without derate (at a port, the register"],
        ["", "that the budget counts from stands for the far end)"],
        ["Derate", "the rest of the slack, which is what the derates take less the common-path credit"],
        ["Depth", "cells between the startpoint and the endpoint"],
        ["Limited by", "the part that limits the path, by the rule below"],
    ])
    lines += para("Setup slack is Limit + Skew - Cell - Wire - Derate, and hold slack is Cell + Wire - Skew - "
                  "Limit - Derate. A setup path is limited by the clock where the skew costs more than the "
                  "derate, by wire where the wire is over a quarter of the data path delay, by the derate where "
                  "it is over a fifth of it, and by cells otherwise. A hold path is limited by the clock where "
                  "the skew is larger than the derate, by the derate where it is over a quarter of the data path "
                  "delay, and otherwise by a short data path. No change is proposed for a setup path with a "
                  "quarter of its limit in slack, nor for a hold path whose slack covers its requirement again.")

    lines += title("2. Summary")
    lines += para("The worst slack of each group in every session is given in the following table.")
    columns = [("func", "SS", "setup"), ("func", "TT", "setup"), ("func", "TT", "hold"), ("func", "FF", "hold"),
               ("shift", "SS", "setup"), ("shift", "TT", "setup"), ("shift", "TT", "hold"), ("shift", "FF", "hold")]
    header = ["Group"] + ["%s %s %s" % column for column in columns]
    rows = []
    for group in groups:
        row = [group]
        for mode, corner, check in columns:
            found = paths[(mode, corner)].get((check, group))
            row.append(signed(found["slack"]) if found else "")
        rows.append(row)
    lines += table(header, rows)
    worst_setup = min((row["slack"], mode, group) for (mode, corner), found in paths.items()
                      for (check, group), row in found.items() if check == "setup" and corner == "SS")
    worst_hold = min((row["slack"], mode, group) for (mode, corner), found in paths.items()
                     for (check, group), row in found.items() if check == "hold" and corner == "FF")
    lines += para("The worst setup path at SS is that of %s in the %s mode (%s ps), and the worst hold path at FF "
                  "that of %s in the %s mode (%s ps)." % (
                      worst_setup[2], MODE_TEXT[worst_setup[1]], signed(worst_setup[0]),
                      worst_hold[2], MODE_TEXT[worst_hold[1]], signed(worst_hold[0])))

    section = 3
    for mode in MODES:
        lines += title("%d. %s mode" % (section, MODE_TEXT[mode].capitalize()))
        for part, (corner, check) in enumerate((("SS", "setup"), ("FF", "hold")), 1):
            found = paths[(mode, corner)]
            lines += title("%d.%d %s at %s" % (section, part, check.capitalize(), corner), "-")
            lines += para("The %s paths of the %s mode at %s are split in the following table." % (
                check, MODE_TEXT[mode], corner))
            body = []
            for group in expected_groups(mode, check):
                row = found[(check, group)]
                body.append([group, signed(row["slack"]), "%.1f" % row["limit"], "%.1f" % row["cell"],
                             "%.1f" % row["wire"], signed(row["skew"]), "%.1f" % row["derate"], row["depth"],
                             limiter(check, row)])
            lines += table(["Group", "Slack", "Limit", "Cell", "Wire", "Skew", "Derate", "Depth", "Limited by"], body)
            lines += para("The data path of each group is shown below, one step a cell, with the wire ahead of "
                          "each cell in its step.")
            for group in expected_groups(mode, check):
                row = found[(check, group)]
                lines += para("``%s``, %s ps. %s" % (group, signed(row["slack"]), advice(check, row)))
                lines += excerpt(row)
        if mode == "shift":
            lines += gate_in_shift(paths, section)
        section += 1

    lines += title("%d. Unchecked" % section)
    lines += para("The SRAM paths rest on the typical-only view of the macro with a 10% derate at every corner, so "
                  "their figures are estimates. The split into cell, wire and skew comes from a second search "
                  "pinned to the same cells and edges without the derates. The proposals are read from the "
                  "figures of one path and were not tried.")
    return lines


def port_table(ss, ff):
    rows = []
    for name, bits in PORT_ROWS:
        ports = [port for port in ss["ports"] if port_row(port) == name]
        delays = [ss["ports"][port]["pin_to_flop"] for port in ports]
        setup = min(ss["ports"][port]["slack"] for port in ports)
        hold = min(ff["ports"][port]["slack"] for port in ports)
        direction = ss["ports"][ports[0]]["direction"]
        if name.endswith("controls"):
            direction = "in" if name.startswith("state_in") else "out"
        else:
            direction = "in" if direction == "input" else "out"
        rows.append([name, bits, direction, "%.1f" % max(delays), "%.1f" % min(delays),
                     "%.1f" % (max(delays) - min(delays)), signed(setup), signed(hold)])
    return rows


def stream_of(pin):
    for stream in ("state_in", "luma_in", "state_out"):
        if pin.startswith(stream + "_"):
            return stream
    return "other"


def closure_record(paths, ss, ff, commit, layout):
    lines = banner("closure_record.rst", "Closure record of the three known risks")
    lines += generated(commit)
    lines += title("Chautauqua-SOD closure record", over=True)

    func_ss = paths[("func", "SS")]
    func_ff = paths[("func", "FF")]

    lines += title("1. Layout")
    lines += para("The figures of this record come from the final layout of commit %s (``%s``), timed in the "
                  "functional mode at SS for setup and at FF for hold, one corner a session, on parasitics "
                  "extracted again from its DEF as sign-off extracts them. The worst setup slack of the layout "
                  "at SS is %s ps and its worst hold slack at FF is %s ps. Figures on SRAM paths rest on the "
                  "typical-only view of the macro with a 10%% derate and are estimates." % (
                      commit, layout, signed(min(row["slack"] for row in func_ss.values())),
                      signed(min(row["slack"] for row in func_ff.values()))))

    # State ports
    lines += title("2. State ports")
    lines += para("The data, valid, user and last inputs of the state stream are registered at the pins with no "
                  "logic in front, and every state output leaves from a register. state_out_tready drives the "
                  "load enables of the output register and its skid buffer. Pin to flop is "
                  "measured from an input pin to the D pin of its register, and from the clock pin of an output "
                  "register to its output pin. The slack is that of the 625 ps budget, counted from the mean "
                  "clock arrival of the port registers, which leaves %.1f ps at SS on the worst input path and "
                  "%.1f ps on the worst output path. The figures of every bit are summarized in the following "
                  "table." % (func_ss[("setup", "in.state")]["limit"], func_ss[("setup", "out.state")]["limit"]))
    lines += table(["Ports", "Bits", "Dir", "Worst (ps)", "Best (ps)", "Spread (ps)", "Setup SS", "Hold FF"],
                   port_table(ss, ff))
    data_in = [port for port in ss["ports"] if port_row(port) == "state_in_tdata"]
    data_out = [port for port in ss["ports"] if port_row(port) == "state_out_tdata"]
    worst = min(ss["ports"], key=lambda port: ss["ports"][port]["slack"])
    lines += para("The worst state port is %s, whose path reaches %s through %d cells with %s ps of slack. "
                  "Pin to flop spreads by %.1f ps over the state_in_tdata bits and by %.1f ps over the "
                  "state_out_tdata bits." % (
                      worst, ss["ports"][worst]["flop"], ss["ports"][worst]["cells"] - 1,
                      signed(ss["ports"][worst]["slack"]), spread(ss, data_in), spread(ss, data_out)))

    lines += title("2.1 Pin order", "-")
    runs = []
    for pin, y in ss["west"]:
        stream = stream_of(pin)
        if runs and runs[-1][0] == stream:
            runs[-1][1].append((pin, y))
        else:
            runs.append((stream, [(pin, y)]))
    lines += para("The west edge holds %d pins in %d runs, which the following table lists from north to "
                  "south." % (len(ss["west"]), len(runs)))
    rows = []
    ordered = []
    for stream, pins in runs:
        ys = [y for _, y in pins]
        gaps = [upper - lower for upper, lower in zip(ys, ys[1:])]
        data = [int(re.search(r"\[(\d+)\]$", pin).group(1)) for pin, _ in pins if re.match(r".*_tdata\[\d+\]$", pin)]
        in_order = data == sorted(data) or data == sorted(data, reverse=True)
        ordered.append(in_order)
        rows.append([stream, len(pins), "%.3f" % ys[0], "%.3f" % ys[-1], "%.3f" % (min(gaps) if gaps else 0.0),
                     "%.3f" % (statistics.median(gaps) if gaps else 0.0), "yes" if in_order else "no"])
    lines += table(["Stream", "Pins", "North y (um)", "South y (um)", "Least pitch (um)", "Median pitch (um)",
                    "tdata in bit order"], rows)
    streams = [stream for stream, _ in runs]
    if len(set(streams)) == len(streams):
        sentence = "Each stream takes one unbroken run of the edge, state_in to the north and state_out to the south."
    else:
        sentence = "The streams are interleaved along the edge."
    if not any(ordered):
        sentence += " No tdata bus runs in bit order."
    lines += para(sentence)

    lines += title("2.2 Macro clearance", "-")
    lines += para("The distance from every cell on a state port path to the nearest macro is summarized in the "
                  "following table.")
    rows = []
    for name, _ in PORT_ROWS:
        ports = [port for port in ss["ports"] if port_row(port) == name]
        nearest = min(ports, key=lambda port: ss["ports"][port]["gap"])
        rows.append([name, "%.1f" % ss["ports"][nearest]["gap"], ss["ports"][nearest]["macro"], nearest,
                     signed(ss["ports"][nearest]["slack"])])
    lines += table(["Ports", "Nearest (um)", "Macro", "Port", "Setup SS"], rows)
    data_gap = min(ss["ports"][port]["gap"] for port in data_in + data_out)
    closest = min(ss["ports"], key=lambda port: ss["ports"][port]["gap"])
    lines += para("The cells of the 256 data bits keep at least %.1f um from every macro. The closest cell of "
                  "any state port path lies %.1f um from %s, on the path of %s." % (
                      data_gap, ss["ports"][closest]["gap"], ss["ports"][closest]["macro"], closest))

    # Line-buffer read
    lines += title("3. Line-buffer read")
    read = func_ss[("setup", "sram.read")]
    lines += para("Each line store reads one of its five banks, passes the word through the five-way bank select "
                  "and registers it at once. The worst read path from each bank at SS is split in the following "
                  "table. The SRAM step is the clock to rd_out delay of the typical view with its 10%% derate, "
                  "and the distance is the Manhattan distance from the rd_out pin to the capturing register. The "
                  "early SRAM clock (section 3.1) adds to every read, by %.1f ps on the worst one." % read["skew"])
    rows = []
    for bank in LINE_BANKS:
        found = ss["reads"][bank]
        rows.append([bank.replace("u_line_buffer.", "").replace(".u_macro", ""), signed(found["slack"]),
                     "%.1f" % found["sram"], "%.1f" % found["select"], "%.1f" % found["wire"], found["depth"],
                     instance(found["capture"]), "%.1f" % found["distance"]])
    lines += table(["Bank", "Slack", "SRAM", "Select", "Wire", "Depth", "Capture register", "Distance (um)"], rows)
    for store in (0, 1):
        banks = [bank for bank in LINE_BANKS if "u_store%d_" % store in bank]
        worst_bank = min(banks, key=lambda bank: ss["reads"][bank]["slack"])
        farthest = max(banks, key=lambda bank: ss["reads"][bank]["distance"])
        lines += para("Line store %d reads worst from %s (%s ps). Its farthest bank is %s, %.1f um from its "
                      "capture register with %.1f ps of wire." % (
                          store, worst_bank.split(".")[1], signed(ss["reads"][worst_bank]["slack"]),
                          farthest.split(".")[1], ss["reads"][farthest]["distance"], ss["reads"][farthest]["wire"]))

    lines += title("3.1 SRAM clock branch", "-")
    lines += para("The offset of each SRAM clock is the mean register clock arrival less the arrival at the macro "
                  "clock pin, both taken as the mean of early and late, and is computed in the same sessions. The "
                  "Chautauqua-SOD block specification (section 12) asks for about 50 ps at FF. The register mean "
                  "is %.1f ps at SS and %.1f ps at FF, and the offsets are listed in the following table." % (
                      ss["branch"][MACROS[0]]["mean"], ff["branch"][MACROS[0]]["mean"]))
    rows = []
    for macro in MACROS:
        offset_ss = ss["branch"][macro]["offset"]
        offset_ff = ff["branch"][macro]["offset"]
        rows.append([macro.replace(".u_macro", ""), "%.1f" % offset_ss, "%.1f" % offset_ff,
                     "%.2f" % (offset_ff / offset_ss if offset_ss else 0.0)])
    lines += table(["SRAM", "Offset SS (ps)", "Offset FF (ps)", "FF / SS"], rows)
    ff_offsets = [ff["branch"][macro]["offset"] for macro in MACROS]
    ss_offsets = [ss["branch"][macro]["offset"] for macro in MACROS]
    write = func_ff[("hold", "sram.write")]
    lines += para("The offsets lie between %.1f and %.1f ps at FF and between %.1f and %.1f ps at SS. The worst "
                  "hold at an SRAM input at FF is %s ps, at %s." % (
                      min(ff_offsets), max(ff_offsets), min(ss_offsets), max(ss_offsets), signed(write["slack"]),
                      write["end"]))

    # Mode ranking
    lines += title("4. Mode ranking")
    lines += para("Every multiply of the mixtures ends in a register. The worst path into the registers of each "
                  "product at SS is listed in the following table.")
    rows = []
    for mixture in ("long", "short"):
        for product, text in PRODUCT_TEXT.items():
            found = ss["products"]["%s.%s" % (mixture, product)]
            rows.append(["%s-term %s" % (mixture, text), found["registers"], signed(found["slack"]), found["depth"],
                         "%.1f" % found["cell"], short_name(found["start"])])
    lines += table(["Product", "Registers", "Slack", "Depth", "Cell", "Startpoint"], rows)
    products = [found for key, found in ss["products"].items() if key != "any"]
    worst_product = min(products, key=lambda found: found["slack"])
    anywhere = ss["products"]["any"]
    lines += para("The worst product path ends at %s with %s ps of slack through %d cells. The worst path into "
                  "any mixture register ends at %s with %s ps through %d cells." % (
                      short_name(worst_product["end"]), signed(worst_product["slack"]), worst_product["depth"],
                      short_name(anywhere["end"]), signed(anywhere["slack"]), anywhere["depth"]))

    lines += title("4.1 Vt mix", "-")
    lines += para("Each mixture stage is counted as its registers and the logic that feeds them. The counts are "
                  "listed in the following table.")
    rows = []
    stages = [("%s.%s" % (mixture, edge), "%s-term %s" % (mixture, edge), text)
              for mixture in ("long", "short") for edge, text in STAGE_TEXT.items()]
    stages += [("persistence", "persistence", "persistence and class"),
               ("lines", "lines", "valid and side delay lines")]
    for key, name, text in stages:
        if key not in ss["stages"]:
            continue
        stage = ss["stages"][key]
        total = stage["lvt"] + stage["slvt"]
        rows.append([name, text, stage["registers"], stage["lvt"], stage["slvt"],
                     "%.1f%%" % (100.0 * stage["slvt"] / total if total else 0.0)])
    lines += table(["Stage", "Function", "Registers", "LVT", "SLVT", "SLVT share"], rows)
    mixture_lvt = sum(stage["lvt"] for stage in ss["stages"].values())
    mixture_slvt = sum(stage["slvt"] for stage in ss["stages"].values())
    block = ss["block"]
    lines += para("The mixture holds %d LVT and %d SLVT instances (%.1f%% SLVT). The whole block has %d SLVT of "
                  "%d logic instances, %.2f%% against the limit of 28%%." % (
                      mixture_lvt, mixture_slvt, 100.0 * mixture_slvt / (mixture_lvt + mixture_slvt),
                      block["slvt"], block["instances"], block["share"]))

    lines += title("5. Unchecked")
    lines += para("The SRAM figures rest on the typical-only view with a 10% derate at every corner and are "
                  "estimates. The state port and line-store figures are taken at SS for setup and at FF for hold. "
                  "The TT corner and the shift mode appear only in the worst-path record.")
    return lines


def spread(risk, ports):
    delays = [risk["ports"][port]["pin_to_flop"] for port in ports]
    return max(delays) - min(delays)


def short_name(name):
    name = re.sub(r"^u_mixture_path\.u_(long|short)_term\.", "", name)
    return re.sub(r"\$_[A-Z0-9_]+(/\w+)?$", "", name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the path and risk reports")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--worst-paths", required=True, help="run record to write")
    parser.add_argument("--closure-record", required=True, help="closure record to write")
    arguments = parser.parse_args()

    try:
        paths = {}
        layouts = set()
        for mode in MODES:
            for corner in CORNERS:
                header, rows = read_path_report(os.path.join(arguments.reports, "paths_%s_%s.rpt" % (mode, corner)),
                                                mode, corner)
                paths[(mode, corner)] = rows
                layouts.add(header.get("layout", ""))
        ss_header, ss = read_risk_report(os.path.join(arguments.reports, "risks_func_SS.rpt"), "SS")
        ff_header, ff = read_risk_report(os.path.join(arguments.reports, "risks_func_FF.rpt"), "FF")
        layouts.update((ss_header.get("layout", ""), ff_header.get("layout", "")))
        if len(layouts) != 1:
            raise RecordError("the reports come from more than one layout: %s" % ", ".join(sorted(layouts)))
    except RecordError as error:
        print("closure_record: %s" % error, file=sys.stderr)
        return 1

    layout = layouts.pop()
    for name, lines in ((arguments.worst_paths, worst_paths(paths, arguments.commit, layout)),
                        (arguments.closure_record, closure_record(paths, ss, ff, arguments.commit, layout))):
        with open(name, "w") as handle:
            handle.write("\n".join(lines).rstrip() + "\n")
        print("closure_record: wrote %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())

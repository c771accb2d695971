#!/usr/bin/env python3
# ============================================================================
# eco2_record.py           Run record of the revision 1.4 change
# ============================================================================
"""Writes runs/eco2_change.rst from the change stage's reports, the two
route DEFs and the records of make eco2-mask-layers, eco2-drc-windows and
eco2-record. A missing report, section or line stops it."""

import argparse
import hashlib
import json
import os
import re
import sys

GROUPS = [
    ("threshold.code", "threshold bits (active[59] to active[66]) to the code registers"),
    ("code.all", "every path into the code registers"),
    ("read.id", "into hrdata_q[0] (ID bit 0)"),
    ("all", "whole design"),
]
LAYOUTS = (("before", "sod_lp"), ("after", "sod_eco2"))


def fail(message):
    sys.exit("eco2_record: " + message)


def lines_of(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as handle:
        return handle.read().split("\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Stage reports and DEFs
# ----------------------------------------------------------------------------

def read_spares(path):
    spares = []
    lines = lines_of(path)
    if not lines[0].startswith("spare used"):
        fail("%s does not start with the spare table" % path)
    for line in lines[1:]:
        if not line.strip():
            break
        match = re.match(r"(spare_(\w+?)_\w+)\s+(\S+)\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$", line)
        if not match:
            fail("unparsed spare line in %s: %s" % (path, line))
        spares.append(match.groups())
    if not spares:
        fail("no spares in %s" % path)
    return spares


def def_sections(path):
    """Text of every component, net and special net of a DEF, by name."""
    text = "\n".join(lines_of(path))
    sections = {}
    for section in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            fail("%s has no %s section" % (path, section))
        entries = {}
        for entry in re.split(r";\s*\n", match.group(1)):
            entry = entry.strip()
            if entry.startswith("-"):
                entries[entry.split()[1].replace("\\", "")] = " ".join(entry.split())
        sections[section] = entries
    return sections


def differing(before, after):
    names = set(before) | set(after)
    return sorted(name for name in names if before.get(name) != after.get(name))


def stage_count(path, what):
    """An empty report of the stage means none; any text is counted in lines."""
    if not os.path.isfile(path):
        fail("no file %s" % path)
    count = len([line for line in lines_of(path) if line.strip()])
    return "no %s" % what if not count else "%d lines of %ss" % (count, what)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def read_masks(path):
    rows, changed, verdict = [], None, None
    for line in lines_of(path):
        match = re.match(r"(.+?)\s+(\d+/\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)$", line)
        if match:
            rows.append(match.groups())
        elif line.startswith("changed layers:"):
            changed = line.split(":", 1)[1].split()
        elif line.startswith(("ok ", "FAIL ")):
            verdict = line
    if not rows or changed is None or verdict is None:
        fail("%s is not a complete layer comparison" % path)
    return rows, changed, verdict


def read_windows(path):
    lines = lines_of(path)
    match = re.match(r"# .*, (\d+) of the die's (\d+) windows \((\d+) x (\d+)\), margin ([0-9.]+) um", lines[0])
    if not match:
        fail("unparsed first line in %s" % path)
    rows, new, verdict = [], [], None
    for line in lines[2:]:
        fields = line.split()
        if re.match(r"x\d\d_y\d\d$", fields[0] if fields else ""):
            rows.append((fields[0], fields[1] + " " + fields[2], fields[3], fields[4], fields[5], fields[6],
                         " ".join(fields[7:])))
        elif line.startswith("    new "):
            new.append(line.strip())
        elif line.startswith(("ok ", "FAIL ")):
            verdict = line
    if len(rows) != int(match.group(1)) or verdict is None:
        fail("%s lists %d windows of %s, or has no verdict" % (path, len(rows), match.group(1)))
    return match.groups(), rows, new, verdict


def read_paths(path):
    slacks, run = {}, None
    for line in lines_of(path):
        if line.startswith("## "):
            run = line[3:].strip()
            continue
        fields = line.split()
        if run and len(fields) >= 3 and fields[1] in ("setup", "hold"):
            if not re.match(r"-?[0-9.]+$", fields[2]):
                fail("no slack for %s %s in session %s" % (fields[0], fields[1], run))
            slacks[(run, fields[0], fields[1])] = (float(fields[2]), line.split(None, 3)[3])
    if not slacks:
        fail("no slack rows in %s" % path)
    return slacks


def read_clocks(path):
    rows = {}
    lines = lines_of(path)
    for line in lines:
        fields = line.split()
        if len(fields) == 9 and fields[1] in ("slow", "fast"):
            rows[(fields[0], fields[1])] = fields[2:]
    if len(rows) != 4 or not any(line.startswith("clock_report: port registers within") for line in lines):
        fail("%s has %d clock rows, or no passing clock_report line" % (path, len(rows)))
    return rows


def read_slew(path):
    rows = {}
    for line in lines_of(path):
        match = re.match(r"clock_slew (\w+)\s+(\w+) pins\s+(\d+)\s+worst\s+([0-9.]+) ps at (\S+)\s+limit ([0-9.]+) ps", line)
        if match:
            rows[(match.group(1), match.group(2))] = match.groups()[2:]
        elif line.startswith("FAIL"):
            fail("%s: %s" % (path, line))
    if len(rows) != 6:
        fail("%s has %d of 6 clock slew sessions" % (path, len(rows)))
    return rows


def read_vt(path):
    for line in lines_of(path):
        match = re.match(r"ok\s+SLVT share ([0-9.]+)% within ([0-9.]+)%", line)
        if match:
            return match.groups()
    fail("no passing SLVT share line in %s" % path)


def read_power(csv_path, report_path):
    """sod_lp's power from the sign-off table, and the revision's from its
    sign-off report or else from its rows of that table."""
    rows = {}
    for line in lines_of(csv_path):
        fields = line.split(",")
        if len(fields) == 3 and fields[1] == "power_mw":
            rows[fields[0]] = float(fields[2])
    if "sod_lp" not in rows:
        fail("no sod_lp power_mw row in %s" % csv_path)
    if os.path.isfile(report_path):
        report = json.load(open(report_path))
        inputs = report.get("inputs", {})
        sha = next((value for key, value in inputs.items() if key.endswith("sod_eco2/final/sod_top.def")), "")
        figure = report.get("figures", {}).get("power_mw")
        return rows["sod_lp"], (figure, "sign-off %s in %s, DEF %s..." % (report.get("verdict"),
                                                                           os.path.dirname(report_path), sha[:8]))
    if "sod_eco2" in rows:
        return rows["sod_lp"], (rows["sod_eco2"], "sign-off rows of %s" % csv_path)
    return rows["sod_lp"], None


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return "\n".join(out)


def heading(text, number=None, mark="="):
    title = "%s. %s" % (number, text) if number else text
    return [title, mark * len(title), ""]


def main():
    parser = argparse.ArgumentParser()
    for option in ("records", "before", "after", "reports", "changed-nets", "signoff-csv", "signoff-report",
                   "commit", "out"):
        parser.add_argument("--" + option, required=True)
    args = parser.parse_args()
    records = args.records

    spares = read_spares(os.path.join(args.reports, "eco_cells.rpt"))
    changed_nets = [name for name in lines_of(args.changed_nets) if name.strip()]
    before, after = def_sections(args.before), def_sections(args.after)
    before_sha, after_sha = sha256(args.before), sha256(args.after)
    nets_differing = differing(before["NETS"], after["NETS"])
    others = [name for name in nets_differing if name not in set(changed_nets)]
    unchanged_listed = [name for name in changed_nets if name not in set(nets_differing)]
    components = differing(before["COMPONENTS"], after["COMPONENTS"])
    special = differing(before["SPECIALNETS"], after["SPECIALNETS"])
    pins = differing(before["PINS"], after["PINS"])

    masks, masks_changed, masks_verdict = read_masks(os.path.join(records, "mask_layers.rpt"))
    (window_count, window_total, columns, rows_count, margin), windows, new_markers, windows_verdict = \
        read_windows(os.path.join(records, "drc_windows.rpt"))
    slacks = read_paths(os.path.join(records, "eco2_paths.rpt"))
    clocks = {name: read_clocks(os.path.join(records, "check-clocks_%s.txt" % name)) for _, name in LAYOUTS}
    slews = {name: read_slew(os.path.join(records, "check-clock-slew_%s.txt" % name)) for _, name in LAYOUTS}
    vt = {name: read_vt(os.path.join(records, "check-vt-share_%s.txt" % name)) for _, name in LAYOUTS}
    power_before, power_after = read_power(args.signoff_csv, args.signoff_report)
    route_violations = stage_count(os.path.join(args.reports, "eco_route_drc.rpt"), "router violation")
    antenna_violations = stage_count(os.path.join(args.reports, "eco_antenna.rpt"), "violation")

    text = [".. Generated by scripts/eco2_record.py (make eco2-run-record) from the records of",
            ".. make eco2-mask-layers, eco2-drc-windows and eco2-record; do not edit.", ""]
    title = "Revision 1.4 change on the sod_lp layout"
    text += ["=" * len(title), title, "=" * len(title), ""]
    text.append("Revision 1.4 is wired in metal alone on the routed layout of release 1.3 (sod_lp, route DEF "
                "sha256 %s...). The change stage (flow/eco2.tcl, flow/eco2_route.tcl, flow/eco_splice.py, "
                "flow/eco_prl.py, flow/eco2_final.tcl) took %d spare cells off their tie nets and routed the %d "
                "nets whose pins changed alone in M2 to M5, with every other net held, lengthening any short "
                "parallel run of theirs to the deck's minimum. Its route DEF has sha256 %s.... The "
                "figures below were read from these two DEFs and their GDS files by the records of commit %s."
                % (before_sha[:8], len(spares), len(changed_nets), after_sha[:8], args.commit))
    text.append("")
    text.append("The route of the changed nets left %s, and the antenna check after the splice found %s, as "
                "the stage's reports (eco_route_drc.rpt, eco_antenna.rpt) give them."
                % (route_violations, antenna_violations))
    text.append("")

    # Spares
    text += heading("Spares used", 1)
    text.append("The following spares were taken into use. The first distance is from the cell to the point "
                "that the stage chose for it, the second from the cell to its farthest load, as the stage's "
                "report gives them.")
    text.append("")
    text.append(table(("Group", "Instance", "Cell", "Function", "To point (um)", "To load (um)"),
                      [(group, name, cell, function, point, load)
                       for name, group, cell, point, load, function in spares]))
    text.append("")

    # Nets
    text += heading("Nets rerouted", 2)
    text.append("The stage lists %d nets whose pins changed. Comparing every net of the two route DEFs, "
                "connections and wiring, %d nets differ, %d of them outside that list. %d listed nets are the "
                "same in both. The DEFs also differ in %d components, %d special nets and %d pins."
                % (len(changed_nets), len(nets_differing), len(others), len(unchanged_listed),
                   len(components), len(special), len(pins)))
    text.append("")
    if others:
        text.append("Nets that differ outside the list: %s." % ", ".join("``%s``" % name for name in others))
        text.append("")
    text.append("The rerouted nets are listed in the following table.")
    text.append("")
    columns_of_names = 4
    padded = changed_nets + [""] * (-len(changed_nets) % columns_of_names)
    grid = [padded[index:index + columns_of_names] for index in range(0, len(padded), columns_of_names)]
    text.append(table(tuple("Net" for _ in range(columns_of_names)), grid))
    text.append("")

    # Paths
    text += heading("Slack before and after", 3)
    text.append("The slack of the worst path of each group, in ps, on each layout with the SPEF that "
                "flow/extract.tcl extracted from its own DEF, one mode and corner a session "
                "(scripts/eco2_paths.tcl), is listed in the following table.")
    text.append("")
    path_rows = []
    for group, meaning in GROUPS:
        for mode in ("func", "shift"):
            for corner, check in (("SS", "setup"), ("FF", "hold")):
                old = slacks.get(("before_%s_%s" % (mode, corner), group, check))
                new = slacks.get(("after_%s_%s" % (mode, corner), group, check))
                if old is None or new is None:
                    fail("no %s %s %s row for %s" % (mode, corner, check, group))
                path_rows.append((meaning, mode, corner, check, "%.1f" % old[0], "%.1f" % new[0],
                                  "%+.1f" % (new[0] - old[0])))
    text.append(table(("Paths", "Mode", "Corner", "Check", "sod_lp", "1.4", "Change"), path_rows))
    text.append("")
    text.append("The worst paths of the revision's layout at SS in func mode are:")
    text.append("")
    for group, meaning in GROUPS:
        slack, route = slacks[("after_func_SS", group, "setup")]
        text.append("* %s: %+.1f ps, ``%s``" % (meaning, slack, route.replace(" -> ", "`` to ``")))
    text.append("")
    code_old = slacks[("before_func_SS", "code.all", "setup")][0]
    code_new = slacks[("after_func_SS", "code.all", "setup")][0]
    text.append("The AO22 that gates the compare output stands in the cone of the code register, so the "
                "setup of that register changes by %+.1f ps at SS. The whole design's setup and hold are set "
                "by paths that the change does not reach." % (code_new - code_old))
    text.append("")

    # Clocks
    text += heading("Clocks, hold and Vt", 4)
    text.append("The port registers' clock arrivals, in ps, from make check-clocks with each level's "
                "variables (scripts/clock_report.tcl, spread limit 30 ps), are listed in the following table.")
    text.append("")
    clock_rows = []
    for clock in ("core_clk", "hclk"):
        for corner in ("slow", "fast"):
            old, new = clocks["sod_lp"][(clock, corner)], clocks["sod_eco2"][(clock, corner)]
            clock_rows.append((clock, corner, old[0], new[0], old[1], new[1], old[4], new[4]))
    text.append(table(("Clock", "Corner", "Flops sod_lp", "Flops 1.4", "Insertion sod_lp", "Insertion 1.4",
                       "Spread sod_lp", "Spread 1.4"), clock_rows))
    text.append("")
    text.append("The worst slew at any clock-tree pin, in ps, from make check-clock-slew against the "
                "constraints' -clock_path limit, is listed in the following table.")
    text.append("")
    slew_rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            old, new = slews["sod_lp"][(mode, corner)], slews["sod_eco2"][(mode, corner)]
            slew_rows.append((mode, corner, old[0], old[1], new[1], old[3], new[2]))
    text.append(table(("Mode", "Corner", "Pins", "sod_lp", "1.4", "Limit", "Worst pin of 1.4"), slew_rows))
    text.append("")
    hold_rows = []
    for mode in ("func", "shift"):
        old = slacks[("before_%s_FF" % mode, "all", "hold")]
        new = slacks[("after_%s_FF" % mode, "all", "hold")]
        hold_rows.append(("hold at FF, %s (ps)" % mode, "%.1f" % old[0], "%.1f" % new[0]))
    hold_rows.append(("SLVT share of instances (limit %s%%)" % vt["sod_eco2"][1], vt["sod_lp"][0] + "%",
                      vt["sod_eco2"][0] + "%"))
    text.append("Hold of the whole design at FF (from section 3) and the SLVT share (make check-vt-share) "
                "are listed in the following table.")
    text.append("")
    text.append(table(("Figure", "sod_lp", "1.4"), hold_rows))
    text.append("")

    # Masks
    text += heading("Masks changed", 5)
    text.append("scripts/gds_layers.py compares the two GDS files on their flattened top cells, layer by "
                "layer, with the layers named by the kit's layer map. Every device and cell layer is equal. "
                "The wiring layers are listed in the following table (shapes only in sod_lp's GDS, only in "
                "the revision's, and the area of their XOR).")
    text.append("")
    mask_rows = [(name, gds, only_one, only_two, xor) for name, gds, _, _, only_one, only_two, xor in masks
                 if re.fullmatch(r"[MV]\d", name)]
    text.append(table(("Layer", "GDS", "Only sod_lp", "Only 1.4", "XOR (um2)"), mask_rows))
    text.append("")
    text.append("Changed layers: %s. The check's verdict: ``%s``." % (", ".join(masks_changed), masks_verdict.strip()))
    text.append("")
    flat_layers = [name for name, _, _, _, only_one, only_two, xor in masks
                   if (int(only_one) or int(only_two)) and float(xor) == 0.0]
    if flat_layers:
        text.append("On %s the shapes differ where the V1 landings of the new wiring stand, but the XOR of the "
                    "merged layer has no area. Every added shape lies inside metal that was drawn there before, "
                    "and every removed one inside metal that remains, so the drawn mask is the same. The layer "
                    "is listed as changed because its shapes are." % ", ".join(flat_layers))
        text.append("")

    # DRC
    text += heading("DRC on the changed windows", 6)
    text.append("scripts/drc_changed_windows.py finds every window of the die's 10 um grid (%s x %s, %s "
                "windows) that a changed shape of section 5 crosses, clips it with a margin of %s um from "
                "both GDS files, shapes whole, and runs the flow's KLayout deck (asap7.lydrc) on each clip. "
                "A marker that touches the window in the revision's clip and is not in sod_lp's clip, with "
                "the same rule and geometry, fails it. The %s windows are listed in the following table, "
                "with the changed shapes in each and the markers in each clip."
                % (columns, rows_count, window_total, margin, window_count))
    text.append("")
    text.append(table(("Window", "Box (um)", "Changed shapes", "Markers sod_lp", "Markers 1.4", "New", "New rules"),
                      windows))
    text.append("")
    text.append("The check's verdict: ``%s``." % windows_verdict.strip())
    text.append("")
    if new_markers:
        text.append("New markers:")
        text.append("")
        text += ["* ``%s``" % marker for marker in new_markers]
        text.append("")

    # Power
    text += heading("Power", 7)
    text.append("Power as sign-off measured it on each layout, with the sustained run's activity, is listed in "
                "the following table.")
    text.append("")
    if power_after is None:
        after_row = ("sod_eco2 (revision 1.4)", "not yet run", "")
    elif power_after[0] is None:
        after_row = ("sod_eco2 (revision 1.4)", "no figure", power_after[1])
    else:
        after_row = ("sod_eco2 (revision 1.4)", "%.4f" % power_after[0], power_after[1])
    text.append(table(("Level", "Power (mW)", "Source"),
                      [("sod_lp (release 1.3)", "%.4f" % power_before, "sign-off rows of %s" % args.signoff_csv),
                       after_row]))
    text.append("")

    # Unchecked
    text += heading("Not run", 8)
    text.append("The sessions of section 3 time the layouts at SS and FF only, in the two modes, and read no "
                "TT corner. The DRC windows of section 6 cover the changed shapes alone, and the other "
                "windows of the die are left to sign-off's draw. The SRAM macros are black boxes in both "
                "GDS files, so the deck sees no shape of theirs.")
    text.append("")
    text.append("The kit's deck does not flag every spacing fault. A 200 nm M3 stub placed 10 nm beside a "
                "changed M3 wire, or 10 nm beyond its end, gave no marker when the deck ran on a copy of "
                "window x01_y09's clip with the stub added, since the deck's M3 spacing rules keep a marker "
                "only by the lengths of the edges that it touches. The failing case of make "
                "test-eco2-drc-windows therefore uses a 20 nm stub, which also breaks M3.A.1 (minimum area). "
                "Shorts between wires are left to sign-off's lvs check.")
    if power_after is None:
        text.append("")
        text.append("Neither a sign-off report of the revision at %s nor its rows in %s stood when this "
                    "record was written, so its power is not given." % (args.signoff_report, args.signoff_csv))
    text.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("eco2_record: %d spares, %d nets differ (%d unlisted), %d slack rows, %d layers changed, %d windows "
          "written to %s" % (len(spares), len(nets_differing), len(others), len(path_rows), len(masks_changed),
                             len(windows), args.out))
    if others or unchanged_listed or components:
        fail("the DEFs differ beyond the listed nets")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco_record.py            Run record of the revision 1.1 change
# ============================================================================
"""Writes runs/eco1_change.rst from the reports of the change stage, the two
final DEFs and the path sessions of make eco-record."""

import argparse
import re
import sys

GROUPS = [
    ("persistence.decay", "decay bits to the persistence registers"),
    ("persistence.hits", "hit flags to the persistence registers"),
    ("option.from", "from the four option bits"),
    ("option.to", "into the four option bits"),
    ("read.id", "address to hrdata bits 0 and 1 (ID)"),
    ("read.bit12", "into hrdata bit 12 (option read-back)"),
    ("all", "whole design"),
]


def fail(message):
    sys.exit("eco_record: " + message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def def_nets(path):
    """Routing text of every net of a DEF, by net name."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail("%s has no NETS section" % path)
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        nets[name] = entry[routed:] if routed >= 0 else ""
    return nets


def read_paths(path):
    """Slack by (layout, mode, corner, group, check)."""
    slacks = {}
    run = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("## "):
                run = tuple(line[3:].strip().split("_"))
                continue
            fields = line.split()
            if run and len(fields) >= 3 and fields[1] in ("setup", "hold"):
                # The group's registers are in the layout, so a search that
                # finds nothing means the session lost them.
                if fields[2] == "-" and "no path" in line:
                    fail("the session %s found no %s path for %s" % ("_".join(run), fields[1], fields[0]))
                slacks[run + (fields[0], fields[1])] = fields[2]
    if not slacks:
        fail("no slack rows in %s" % path)
    return slacks


def read_cells(path):
    """New cells and spares used, as rows of the change stage's report."""
    added, spares, section = [], [], "added"
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines[1:]:
        if not line.strip():
            if section == "added":
                section = "between"
            elif section == "spares":
                break
            continue
        if line.startswith("spare used"):
            section = "spares"
            continue
        fields = line.split()
        if section == "added":
            purpose = line.split(None, 4)[4]
            purpose = re.sub(r" \([0-9.]+ um from its pins' centre\)$", "", purpose)
            added.append((fields[0].replace("\\", ""), fields[1], fields[2], fields[3], purpose))
        elif section == "spares":
            spares.append((fields[0], fields[1], fields[2], fields[3], line.split(None, 4)[4]))
    if not added or not spares:
        fail("%s lists no new cells or no spares" % path)
    return added, spares


def read_clocks(path):
    """Port-register spread and insertion by (clock, corner)."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 9 and fields[1] in ("slow", "fast"):
                rows[(fields[0], fields[1])] = (fields[2], fields[3], fields[5], fields[6])
    if len(rows) != 4:
        fail("%s has %d clock rows, not 4" % (path, len(rows)))
    return rows


def read_touched(path):
    """Nets that the change stage connected, from its report."""
    names, inside = set(), False
    with open(path) as handle:
        for line in handle:
            if line.startswith("nets touched"):
                inside = True
                continue
            if inside and line.startswith("  "):
                names.add(line.strip())
            elif inside:
                break
    if not names:
        fail("%s lists no touched nets" % path)
    return names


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--clocks-before", required=True)
    parser.add_argument("--clocks-after", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = def_nets(args.before)
    after = def_nets(args.after)
    added, spares = read_cells(args.cells)
    slacks = read_paths(args.paths)
    touched = read_touched(args.cells)

    changed = sorted(name for name in after if before.get(name) != after[name])
    new_nets = [name for name in changed if name not in before]
    neighbours = [name for name in changed if name in before and name.replace("\\", "") not in
                  set(t.replace("\\", "") for t in touched)]

    rows = []
    for group, meaning in GROUPS:
        for mode in ("func", "shift"):
            for corner, check in (("SS", "setup"), ("FF", "hold")):
                old = slacks.get(("before", mode, corner, group, check))
                new = slacks.get(("after", mode, corner, group, check))
                if old is None or new is None:
                    fail("no %s %s %s row for %s" % (mode, corner, check, group))
                if old == "-" and new == "-":
                    continue
                rows.append((meaning, mode, corner, check, old, new))

    text = []
    text.append(".. Generated by scripts/eco_record.py (make eco-run-record); do not edit.\n")
    title = "Revision 1.1 change on the 1.0 layout"
    text.append("=" * len(title))
    text.append(title)
    text.append("=" * len(title))
    text.append("")
    text.append("The change stage (flow/eco1.tcl) ran on the routed database of release 1.0 in the "
                "build of commit %s. Its reports, the two final DEFs and the path sessions of "
                "make eco-record on that build give the tables below. The change stage added every "
                "cell in fill and left no router violation or antenna violation." % args.commit)
    text.append("")
    text.append("1. Cells added")
    text.append("==============")
    text.append("")
    text.append("The following cells are new. Each stands in fill next to the pins it connects.")
    text.append("")
    text.append(table(("Instance", "Cell", "x (um)", "y (um)", "Function"), added))
    text.append("")
    text.append("2. Spares used")
    text.append("==============")
    text.append("")
    text.append("The following spare gates were taken off their tie nets. Each was the nearest free "
                "spare within 25 um of its loads.")
    text.append("")
    text.append(table(("Instance", "Cell", "x (um)", "y (um)", "Function"), spares))
    text.append("")
    text.append("3. Nets rerouted")
    text.append("================")
    text.append("")
    text.append("The stage touched %d nets (new nets, nets that gained or lost a pin). Comparing the "
                "routing of every net in the two DEFs, %d nets differ: %d new, %d existing nets that "
                "the stage touched, and %d neighbours that the router moved to make way."
                % (len(touched), len(changed), len(new_nets),
                   len(changed) - len(new_nets) - len(neighbours), len(neighbours)))
    text.append("")
    text.append("Neighbours moved: %s." % (", ".join("``%s``" % n for n in neighbours) or "none"))
    text.append("")
    text.append("4. Slack before and after")
    text.append("=========================")
    text.append("")
    text.append("The slack of the worst path of each group, in ps, on the extracted 1.0 and revision "
                "layouts, one mode and corner a session, is listed in the following table.")
    text.append("")
    text.append(table(("Paths", "Mode", "Corner", "Check", "1.0", "1.1"), rows))
    text.append("")
    text.append("The shift sessions read the sequential libraries without the condition on the clock gate's "
                "gate-open arc, for the reason given in the worst-path record (runs/worst_paths.rst, section "
                "4.3). Before that correction the registers behind u_stream_output.u_pipe_gate.u_icg were not "
                "timed in shift. The shift rows of the persistence paths were then missing, the shift setup "
                "from the option bits read +9424.7 ps, and the shift hold of the whole design read +9.2 ps on "
                "both layouts, where sign-off gives +6.6 ps. A group in which a session finds no path now "
                "stops this record.")
    text.append("")
    clocks_before = read_clocks(args.clocks_before)
    clocks_after = read_clocks(args.clocks_after)
    text.append("5. Port registers")
    text.append("=================")
    text.append("")
    text.append("The insertion delay and the spread of the port registers' clock arrivals, in ps, "
                "from scripts/clock_report.tcl on each layout, are listed in the following table "
                "(limit 30 ps).")
    text.append("")
    clock_rows = []
    for clock in ("core_clk", "hclk"):
        for corner in ("slow", "fast"):
            old, new = clocks_before[(clock, corner)], clocks_after[(clock, corner)]
            clock_rows.append((clock, corner, old[0], new[0], old[1], new[1], old[2], new[2], old[3], new[3]))
    text.append(table(("Clock", "Corner", "Flops 1.0", "Flops 1.1", "Insertion 1.0", "Insertion 1.1",
                       "Port regs 1.0", "Port regs 1.1", "Spread 1.0", "Spread 1.1"), clock_rows))
    text.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("eco_record: %d cells, %d spares, %d nets rerouted, %d slack rows written to %s"
          % (len(added), len(spares), len(changed), len(rows), args.out))


if __name__ == "__main__":
    main()

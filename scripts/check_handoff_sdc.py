#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py     Hand-off SDC held to the constraints signed off
# ============================================================================
"""check_handoff_sdc.py LEVEL VIEWS RECORD SESSIONS GROUPS TABLE

Holds each hand-off SDC of one level (VIEWS/sod_top_MODE_CORNER.sdc, two
modes, three corners) to what sign-off read and found:

- every port delay of the file names the same clock and reference pin with
  the same value as sign-off's record of the constraints it read at the
  same mode and corner (RECORD/MODE/CORNER/effective.sdc), and no delay is
  missing or extra on either side;
- every delay value is the specification's budget of its interface
  (GROUPS: maximum BUDGET_PS, minimum 0);
- the session that read the file on the routed layout with the views' SPEF
  (SESSIONS/MODE_CORNER.tsv, .log and .status, from handoff_slack.tcl)
  ended, logged no warning or error, left no routed net unannotated and
  found every group with its interface's port count;
- no group's worst setup or hold slack under the file is negative;
- each group's figure, read from the endpoint rows in the same way on both
  sides (the least slack of the rows that start at one of its inputs or end
  at one of its outputs), is within 1 ps of sign-off's (RECORD/MODE/CORNER/
  sta.tsv) in either direction.

It writes one table row per mode, corner and group to TABLE and fails on
any miss, and as a check that cannot run on a missing or unparsed input.
"""

import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
LIMIT_PS = 1.0
VALUE_TOLERANCE_PS = 0.0005

DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]"
    r" -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


class Unreadable(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Unreadable("missing " + path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_groups(path):
    groups = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) < 7 or words[0] not in MODES or words[2] not in ("input", "output"):
            raise Unreadable("%s line %d is no group: %s" % (path, number, line))
        groups.append({"mode": words[0], "name": words[1], "direction": words[2], "clock": words[3],
                       "budget": float(words[4]), "expected": int(words[5])})
    for mode in MODES:
        if not any(group["mode"] == mode for group in groups):
            raise Unreadable("%s has no group of the %s mode" % (path, mode))
    return groups


def read_delays(path):
    """Port delays and clock periods of a file written by write_sdc."""
    delays = {}
    periods = {}
    for number, line in enumerate(read_lines(path), 1):
        if re.match(r"^\s*source\b", line):
            raise Unreadable("%s line %d sources another file" % (path, number))
        match = PERIOD.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            raise Unreadable("%s line %d is a port delay that the check cannot read: %s" % (path, number, line))
        kind, value, clock, bound, pin, port = match.groups()
        key = (kind, bound, port)
        if key in delays:
            raise Unreadable("%s line %d gives %s %s delay of %s twice" % (path, number, bound, kind, port))
        delays[key] = (clock, pin, float(value))
    if not delays:
        raise Unreadable(path + " has no port delay")
    return delays, periods


def read_signoff_facts(path):
    """Clock periods (ns) and endpoint rows (slack in ps) of sign-off's record."""
    periods = {}
    rows = []
    for line in read_lines(path):
        words = line.split("\t")
        if words[0] == "clock":
            periods[words[1]] = float(words[2])
        elif words[0] == "slack":
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise Unreadable("%s has a slack row that the check cannot read: %s" % (path, line))
            rows.append((words[1], float(words[4]) * 1000.0, words[5], words[6]))
    if not periods or not rows:
        raise Unreadable(path + " has no clock or no slack row")
    return periods, rows


def read_session(prefix):
    status = read_lines(prefix + ".status")
    if status != ["0"]:
        raise Unreadable("the session %s ended with status %s" % (prefix, " ".join(status) or "none"))
    facts = {"annotation": {}, "groups": {}, "worst": {}, "rows": [], "done": False, "warnings": []}
    for number, line in enumerate(read_lines(prefix + ".log"), 1):
        if re.search(r"\[(WARNING|ERROR)\b|^Error|^FAIL", line):
            facts["warnings"].append("%s.log line %d: %s" % (prefix, number, line[:200]))
    for line in read_lines(prefix + ".tsv"):
        words = line.split("\t")
        if words[0] == "annotation":
            facts["annotation"][words[1]] = int(words[2])
        elif words[0] == "group":
            facts["groups"][words[1]] = {"found": int(words[6]), "ports": set(words[7:])}
        elif words[0] == "worst":
            facts["worst"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[0] == "row":
            facts["rows"].append((words[1], float(words[2]), words[3], words[4]))
        elif words[0] == "done":
            facts["done"] = True
        else:
            raise Unreadable("%s.tsv has a line that the check cannot read: %s" % (prefix, line[:200]))
    if not facts["done"]:
        raise Unreadable(prefix + ".tsv stops before its end")
    for kind in ("listed", "open", "routed", "partial"):
        if kind not in facts["annotation"]:
            raise Unreadable("%s.tsv gives no %s annotation count" % (prefix, kind))
    return facts


def unit_ps(periods, reference_ns, path):
    """Picoseconds per unit of a file, from its core_clk period."""
    if "core_clk" not in periods or "core_clk" not in reference_ns:
        raise Unreadable(path + " or its sign-off record has no core_clk period")
    for scale in (1.0, 1000.0):
        if abs(periods["core_clk"] * 1000.0 / scale - reference_ns["core_clk"] * 1000.0) < 0.01:
            return 1000.0 / scale
    raise Unreadable("%s: core_clk period %s matches sign-off's %s ns in neither ps nor ns"
                     % (path, periods["core_clk"], reference_ns["core_clk"]))


def group_figure(rows, group):
    """Least slack of the endpoint rows that start or end at a port of the group."""
    figure = {}
    for bound, slack, end, start in rows:
        if (start if group["direction"] == "input" else end) in group["ports"]:
            kind = "setup" if bound == "max" else "hold"
            figure[kind] = min(figure.get(kind, slack), slack)
    return figure


def check_corner(level, mode, corner, views, record, sessions, groups, table):
    label = "%s %s %s" % (level, mode, corner)
    handoff_path = os.path.join(views, "sod_top_%s_%s.sdc" % (mode, corner))
    record_dir = os.path.join(record, mode, corner)
    handoff, handoff_periods = read_delays(handoff_path)
    signed, signed_periods = read_delays(os.path.join(record_dir, "effective.sdc"))
    reference_ns, signoff_rows = read_signoff_facts(os.path.join(record_dir, "sta.tsv"))
    facts = read_session(os.path.join(sessions, "%s_%s" % (mode, corner)))
    handoff_unit = unit_ps(handoff_periods, reference_ns, handoff_path)
    signed_unit = unit_ps(signed_periods, reference_ns, os.path.join(record_dir, "effective.sdc"))

    # Same delays as sign-off read, pin for pin and value for value.
    missing = sorted(set(signed) - set(handoff))
    extra = sorted(set(handoff) - set(signed))
    for kind, bound, port in missing[:5]:
        fail("%s: sign-off read a %s %s delay on %s that the hand-off file lacks" % (label, bound, kind, port))
    for kind, bound, port in extra[:5]:
        fail("%s: the hand-off file gives a %s %s delay on %s that sign-off did not read" % (label, bound, kind, port))
    if len(missing) + len(extra) > 10:
        fail("%s: %d delays missing and %d extra in all" % (label, len(missing), len(extra)))
    pins = values = 0
    for key in sorted(set(signed) & set(handoff)):
        clock, pin, value = handoff[key]
        signed_clock, signed_pin, signed_value = signed[key]
        if (clock, pin) != (signed_clock, signed_pin):
            pins += 1
            if pins <= 3:
                fail("%s: %s %s delay of %s counts from %s of %s, sign-off's from %s of %s"
                     % (label, key[1], key[0], key[2], pin, clock, signed_pin, signed_clock))
        elif abs(value * handoff_unit - signed_value * signed_unit) > VALUE_TOLERANCE_PS:
            values += 1
            if values <= 3:
                fail("%s: %s %s delay of %s is %.4f ps, sign-off read %.4f ps"
                     % (label, key[1], key[0], key[2], value * handoff_unit, signed_value * signed_unit))
    if pins + values:
        fail("%s: %d delays name another reference pin or clock and %d another value than sign-off's"
             % (label, pins, values))

    # Annotation of the session's layout.
    annotation = facts["annotation"]
    if annotation["routed"] or annotation["partial"]:
        fail("%s: the SPEF leaves %d routed nets unannotated and %d partly annotated"
             % (label, annotation["routed"], annotation["partial"]))

    # Any warning or error of the session's reads.
    for warning in facts["warnings"][:3]:
        fail("%s: %s" % (label, warning))
    if facts["warnings"]:
        fail("%s: the session logged %d warnings or errors" % (label, len(facts["warnings"])))

    # Groups, budgets, slacks.
    owner = {}
    for group in groups:
        found = facts["groups"].get(group["name"])
        if found is None:
            raise Unreadable("%s: the session gives no group %s" % (label, group["name"]))
        group = dict(group, ports=found["ports"])
        if found["found"] == 0 or found["found"] < group["expected"]:
            raise Unreadable("%s: group %s matches %d ports, its interface has %d"
                             % (label, group["name"], found["found"], group["expected"]))
        for port in group["ports"]:
            if port in owner:
                raise Unreadable("%s: port %s is in groups %s and %s" % (label, port, owner[port], group["name"]))
            owner[port] = group["name"]
            for bound, budget in (("max", group["budget"]), ("min", 0.0)):
                key = (group["direction"], bound, port)
                if key not in handoff:
                    fail("%s: %s has no %s %s delay in the hand-off file" % (label, port, bound, group["direction"]))
                    continue
                clock, pin, value = handoff[key]
                if clock != group["clock"]:
                    fail("%s: %s delay of %s counts from %s, its interface's clock is %s"
                         % (label, bound, port, clock, group["clock"]))
                if abs(value * handoff_unit - budget) > VALUE_TOLERANCE_PS:
                    fail("%s: %s %s delay of %s is %.4f ps, the budget of its interface is %.4f ps"
                         % (label, bound, group["direction"], port, value * handoff_unit, budget))
        worst = {}
        for kind in ("setup", "hold"):
            worst[kind] = facts["worst"].get((group["name"], kind))
            if worst[kind] is None:
                raise Unreadable("%s: the session gives no %s slack of group %s" % (label, kind, group["name"]))
            if worst[kind] < 0:
                fail("%s: group %s has %s slack %.1f ps under the hand-off file" % (label, group["name"], kind, worst[kind]))
        mine = group_figure(facts["rows"], group)
        theirs = group_figure(signoff_rows, group)
        difference = {}
        for kind in ("setup", "hold"):
            if kind not in mine or kind not in theirs:
                raise Unreadable("%s: no endpoint row of group %s for %s in %s"
                                 % (label, group["name"], kind, "the session" if kind not in mine else "sign-off's record"))
            if worst[kind] > mine[kind] + VALUE_TOLERANCE_PS:
                raise Unreadable("%s: group %s's worst %s slack %.4f ps exceeds its endpoint rows' %.4f ps"
                                 % (label, group["name"], kind, worst[kind], mine[kind]))
            difference[kind] = mine[kind] - theirs[kind]
            if abs(difference[kind]) > LIMIT_PS:
                fail("%s: group %s's %s slack is %.2f ps under the hand-off file, %.2f ps in sign-off (%+.2f ps)"
                     % (label, group["name"], kind, mine[kind], theirs[kind], difference[kind]))
        table.append([level, mode, corner, group["name"], str(found["found"]),
                      "%.1f" % worst["setup"], "%.1f" % worst["hold"],
                      "%.1f" % theirs["setup"], "%.1f" % theirs["hold"],
                      "%+.2f" % (round(difference["setup"], 2) + 0.0), "%+.2f" % (round(difference["hold"], 2) + 0.0)])
    stray = sorted({key[2] for key in handoff} - set(owner))
    if stray:
        fail("%s: %d ports have delays but no group, first %s" % (label, len(stray), stray[0]))
    print("ok %s: %d port delays as sign-off read them, %d groups" % (label, len(handoff), sum(
        1 for row in table if row[:3] == [level, mode, corner])))


def main(argv):
    if len(argv) != 7:
        print(__doc__)
        return 2
    level, views, record, sessions, groups_path, table_path = argv[1:]
    table = []
    groups = []
    try:
        groups = read_groups(groups_path)
        for mode in MODES:
            for corner in CORNERS:
                check_corner(level, mode, corner, views, record, sessions,
                             [group for group in groups if group["mode"] == mode], table)
    except Unreadable as error:
        fail("cannot check: %s" % error)
    expected = len(groups) * len(CORNERS)
    if not expected or len(table) != expected:
        fail("the table has %d rows, not %d (every mode, corner and group)" % (len(table), expected))
    with open(table_path + ".next", "w") as handle:
        for row in table:
            handle.write("\t".join(row) + "\n")
    os.replace(table_path + ".next", table_path)
    if failures:
        print("FAIL %s: %d findings; hand-off SDC check failed" % (level, len(failures)))
        return 1
    print("PASS %s: six hand-off SDC files hold to sign-off's constraints and slacks within %.0f ps, no slack negative"
          % (level, LIMIT_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

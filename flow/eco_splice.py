#!/usr/bin/env python3
# ============================================================================
# eco_splice.py            Changed nets' wiring spliced into a DEF
# ============================================================================
"""Usage: eco_splice.py PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def

Every net of PATCHED.def is copied as it stands, except the changed nets,
whose entries in the NETS section are taken from ROUTED.def."""

import re
import sys


def net_entries(path):
    """The lines before NETS, the NETS entries by name and the lines after."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    entry = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            if entry is not None:
                raise SystemExit(f"{path}: net {entry[0]} has no end before {line[:60]}")
            entry = [line.split()[1], [line]]
        elif entry is None:
            raise SystemExit(f"{path}: line outside a net entry: {line[:60]}")
        else:
            entry[1].append(line)
        if line.rstrip().endswith(";"):
            name, body = entry
            if name in entries:
                raise SystemExit(f"{path}: net {name} appears twice")
            entries[name] = body
            order.append(name)
            entry = None
    if entry is not None:
        raise SystemExit(f"{path}: net {entry[0]} has no end")
    return lines[:start + 1], order, entries, lines[end:]


def connections(body):
    """The ( instance pin ) pairs of a net entry, ahead of its wiring."""
    text = " ".join(body)
    text = text.split(" + ")[0] if " + " in text else text
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched, routed, changed_file, out = sys.argv[1:]
    head, order, entries, tail = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)
    with open(changed_file) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    # DEF names escape brackets and slashes; the list has the database's names.
    by_plain = {name.replace("\\", ""): name for name in entries}
    spliced = 0
    for plain in changed:
        name = by_plain.get(plain.replace("\\", ""))
        if name is None or name not in routed_entries:
            raise SystemExit(f"changed net {plain} is missing from one of the DEFs")
        if "ROUTED" not in " ".join(routed_entries[name]):
            raise SystemExit(f"changed net {plain} has no wiring in {routed}")
        if any("ROUTED" in line for line in entries[name]):
            raise SystemExit(f"changed net {plain} still has wiring in {patched}")
        if connections(entries[name]) != connections(routed_entries[name]):
            raise SystemExit(f"changed net {plain} connects other pins in {routed}")
        entries[name] = routed_entries[name]
        spliced += 1

    with open(out, "w") as handle:
        handle.write("\n".join(head + [line for name in order for line in entries[name]] + tail))
    print(f"eco_splice: {spliced} nets spliced, {len(order) - spliced} copied from {patched}")


if __name__ == "__main__":
    main()

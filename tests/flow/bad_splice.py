#!/usr/bin/env python3
# ============================================================================
# bad_splice.py            Faulty inputs of the ECO splice
# ============================================================================
"""Write a faulty copy of the routed scratch DEF or of the changed-net list.

    bad_splice.py unrouted ROUTED.def OUT.def NET
                                    NET's wiring taken out of the routed DEF
    bad_splice.py held-net LIST OUT.txt PATCHED.def
                                    the list with a net added that kept its
                                    wiring in the patched DEF
"""

import sys


def unrouted(routed, out, net):
    with open(routed) as handle:
        lines = handle.read().split("\n")
    kept = []
    inside = False
    found = False
    for line in lines:
        words = line.split()
        if len(words) > 1 and words[0] == "-" and words[1] == net:
            inside = True
            found = True
            kept.append(" ".join(line.split(" + ROUTED")[0].split()) + " ;")
            if line.rstrip().endswith(";"):
                inside = False
            continue
        if inside:
            if line.rstrip().endswith(";"):
                inside = False
            continue
        kept.append(line)
    if not found:
        raise SystemExit(f"bad_splice: no net {net} in {routed}")
    with open(out, "w") as handle:
        handle.write("\n".join(kept))


def held_net(names, out, patched):
    with open(patched) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    name = None
    for line in lines[start + 1:]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
        elif "+ ROUTED" in line:
            name = current.replace("\\", "")
            break
    if name is None:
        raise SystemExit(f"bad_splice: no routed net in {patched}")
    with open(names) as handle:
        listed = handle.read().rstrip("\n")
    with open(out, "w") as handle:
        handle.write(listed + "\n" + name + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "unrouted":
        unrouted(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "held-net":
        held_net(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)

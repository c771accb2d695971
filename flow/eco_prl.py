#!/usr/bin/env python3
# ============================================================================
# eco_prl.py               Short parallel runs of changed wires lengthened
# ============================================================================
"""Usage: eco_prl.py IN.def CHANGED_NETS.txt OUT.def

The kit's deck asks that two M4 (or M5) wires on adjacent tracks run side by
side for at least 44 nm where they face each other at all (M4.S.5, M5.S.5).
The router's LEF has no such rule, so a changed net can end a few nm past a
held wire on the next track. Each such end of a changed net is lengthened
along its own track until the run is 44 nm, with a wire from the metal that
ends there. A lengthening that would come within 40 nm of another wire on
the same track, or start a short run with a wire on the other adjacent
track, is refused."""

import re
import sys

# Layer: (direction, pitch, half width, via shapes' half length along the
# track) in DEF units of 1 nm
LAYERS = {"M4": ("H", 48, 12, {"VIA34": 20, "VIA45": 23}),
          "M5": ("V", 48, 12, {"VIA45": 23, "VIA56": 23})}
# 44 nm in the deck, whose length range leaves its upper end out; 4 nm more
MIN_RUN = 48
MIN_TIP = 40

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
VIA = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: \d+)? \) (VIA\d+)")


def fail(message):
    raise SystemExit("eco_prl: " + message)


def read_nets(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    nets = {}
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            nets[name] = [index, index]
        elif name is not None:
            nets[name][1] = index
    return nets


# Intervals along the track, by layer and track coordinate, for each net
def shapes(lines, nets):
    tracks = {}
    for name, (first, last) in nets.items():
        text = " ".join(lines[first:last + 1])
        for match in SEGMENT.finditer(text):
            layer, x1, y1, x2, y2 = match.groups()
            if layer not in LAYERS:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            direction, _, half, _ = LAYERS[layer]
            if direction == "H" and y1 == y2:
                track, low, high = y1, min(x1, x2) - half, max(x1, x2) + half
            elif direction == "V" and x1 == x2:
                track, low, high = x1, min(y1, y2) - half, max(y1, y2) + half
            else:
                continue
            tracks.setdefault((layer, track), []).append([low, high, name])
        for match in VIA.finditer(text):
            _, x, y, via = match.groups()
            for layer, (direction, _, _, vias) in LAYERS.items():
                if via in vias:
                    track, along = (int(y), int(x)) if direction == "H" else (int(x), int(y))
                    tracks.setdefault((layer, track), []).append([along - vias[via], along + vias[via], name])
    merged = {}
    for key, items in tracks.items():
        by_net = {}
        for low, high, name in sorted(items):
            runs = by_net.setdefault(name, [])
            if runs and low <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        merged[key] = [[low, high, name] for name, runs in by_net.items() for low, high in runs]
    return merged


def overlap(a, b):
    return min(a[1], b[1]) - max(a[0], b[0])


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    source, changed_list, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")
    with open(changed_list) as handle:
        changed = set(handle.read().split())
    nets = read_nets(lines)
    missing = changed - set(nets)
    if missing:
        fail("changed nets not in the DEF: %s" % " ".join(sorted(missing)))
    tracks = shapes(lines, nets)

    additions = {}
    for (layer, track), items in sorted(tracks.items()):
        _, pitch, half, _ = LAYERS[layer]
        for run in items:
            if run[2] not in changed:
                continue
            for side in (track - pitch, track + pitch):
                for other in tracks.get((layer, side), []):
                    if other[2] == run[2] or not 0 < overlap(run, other) < MIN_RUN:
                        continue
                    # The end of the changed wire that lies beside the other
                    # wire is moved: its high end when it ends first, else
                    # its low end back along the whole of the other wire.
                    start = max(run[0], other[0])
                    room = other[1] - start if run[1] < other[1] else other[1] - other[0]
                    if room < MIN_RUN:
                        fail("%s on %s at %d: %s runs %d nm beside %s, which is too short to lengthen to"
                             % (run[2], layer, track, run[2], overlap(run, other), other[2]))
                    if run[1] < other[1]:
                        new = (run[0], start + MIN_RUN)
                        stub = (run[1] - half, new[1] - half)
                    else:
                        new = (other[1] - MIN_RUN, run[1])
                        stub = (new[0] + half, run[0] + half)
                    stretch = (run[1], new[1]) if run[1] < new[1] else (new[0], run[0])
                    for neighbour in items:
                        if neighbour[2] != run[2] and overlap(stretch, neighbour) > -MIN_TIP:
                            fail("%s on %s at %d: lengthening meets %s on its track" % (run[2], layer, track, neighbour[2]))
                    for far in (track - pitch, track + pitch):
                        for beside in tracks.get((layer, far), []):
                            if beside[2] != run[2] and 0 < overlap(new, beside) < MIN_RUN and beside is not other:
                                fail("%s on %s at %d: lengthening starts a short run beside %s"
                                     % (run[2], layer, track, beside[2]))
                    additions.setdefault(run[2], []).append((layer, track, stub))
                    print("eco_prl: %s on %s at %d ran %d nm beside %s, lengthened by %d nm at its %s end"
                          % (run[2], layer, track, overlap(run, other), other[2], new[1] - new[0] - (run[1] - run[0]),
                             "high" if run[1] < other[1] else "low"))
                    run[0], run[1] = new

    for name, stubs in additions.items():
        last = nets[name][1]
        body = lines[last].rstrip()
        if not body.endswith(";"):
            fail("net %s does not end on its last line" % name)
        wires = []
        for layer, track, (low, high) in stubs:
            if LAYERS[layer][0] == "H":
                wires.append("      NEW %s ( %d %d ) ( %d * )" % (layer, low, track, high))
            else:
                wires.append("      NEW %s ( %d %d ) ( * %d )" % (layer, track, low, high))
        lines[last] = body[:-1].rstrip()
        lines[last + 1:last + 1] = wires[:-1] + [wires[-1] + " ;"]
        nets = read_nets(lines)
    print("eco_prl: %d changed nets lengthened" % len(additions))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# bad_prl.py               A wire in the way of a lengthened end
# ============================================================================
"""Usage: bad_prl.py PRL.log SPLICED.def OUT.def

Deliberate test input: from the first lengthening that eco_prl.py logged, a
wire of the neighbour net is added on the changed net's own track, 20 nm
past the end that was lengthened, so that the lengthening must be refused."""

import re
import sys

log, source, target = sys.argv[1:]
match = re.search(r"^eco_prl: (\S+) on (M4|M5) at (\d+) ran \d+ nm beside (\S+), lengthened by \d+ nm at its (high|low) end",
                  open(log).read(), re.M)
if not match:
    raise SystemExit("bad_prl: no lengthening in %s" % log)
changed, layer, track, neighbour, side = match.group(1), match.group(2), int(match.group(3)), match.group(4), match.group(5)
lines = open(source).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.lstrip().startswith("- %s " % changed))
end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(";"))
text = " ".join(lines[start:end + 1])
ends = []
for x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) %s \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer, text):
    if layer == "M4" and int(y1) == track:
        ends += [int(x1)] + ([] if x2 == "*" else [int(x2)])
    if layer == "M5" and int(x1) == track:
        ends += [int(y1)] + ([] if y2 == "*" else [int(y2)])
far = max(ends) + 20 + 64 if side == "high" else min(ends) - 20 - 64 - 200
first = next(i for i, line in enumerate(lines) if line.lstrip().startswith("- %s " % neighbour))
last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
wire = "      NEW %s ( %d %d ) ( %d * ) ;" % (layer, far, track, far + 200) if layer == "M4" \
    else "      NEW %s ( %d %d ) ( * %d ) ;" % (layer, track, far, far + 200)
lines[last] = lines[last].rstrip()[:-1].rstrip()
lines.insert(last + 1, wire)
open(target, "w").write("\n".join(lines))
print("bad_prl: %s gains a %s wire on %s's track at %d from %d" % (neighbour, layer, changed, track, far))

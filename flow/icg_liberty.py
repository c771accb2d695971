#!/usr/bin/env python3
# ============================================================================
# icg_liberty.py           Sequential Liberty with clock gates that pass the
#                          clock under case analysis
# ============================================================================
"""icg_liberty.py KIT_LIB_DIR OUT_DIR

Writes a copy of each of the kit's sequential Liberty files (SEQ, every
threshold voltage and corner) into OUT_DIR, with the 'when' condition of
the clock gates' CLK-to-GCLK timing arcs left out; everything else is
copied as it stands, and a manifest of the copies is written last.

In the scan shift mode the clock gates' SE pins are held at 1 by case
analysis. With the condition in place the timer passes no rising edge
through such a gate, so the registers behind it have no clock arrival at
their active edge and their paths go untimed. Without it, the falling arc
is the gate's arc whenever ENA or SE is 1, which the condition says. The hand-off SDC sessions (flow/view_sdc.tcl and
scripts/handoff_slack.tcl) read these copies, so that the register nearest
the mean clock arrival is chosen among all registers in both modes.
"""

import glob
import hashlib
import os
import re
import sys


def strip_gate_conditions(text, path):
    """Drops the condition of the CLK-to-GCLK arc that holds when ENA or SE is 1."""
    out = []
    depth = 0
    groups = []
    dropped = {}
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
        inside = [group for group, _ in groups]
        if (re.match(r'when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', stripped)
                and len(groups) >= 4 and inside[-3:] == ["cell", "pin", "timing"]
                and groups[-3][1].startswith("ICG") and groups[-2][1] == "GCLK"):
            dropped[groups[-3][1]] = dropped.get(groups[-3][1], 0) + 1
            continue
        out.append(line)
        if match:
            groups.append((match.group(1), match.group(2)))
        depth += line.count("{") - line.count("}")
        while len(groups) > max(depth, 0):
            groups.pop()
    if depth != 0:
        raise SystemExit("FAIL %s: unbalanced braces" % path)
    cells = set(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", text))
    if not cells or set(dropped) != cells or set(dropped.values()) != {1}:
        raise SystemExit("FAIL %s: the condition was dropped from %s, not once from each of %d clock gates"
                         % (path, dropped or "no arc", len(cells)))
    return "\n".join(out), dropped


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    source, target = argv[1:]
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_SEQ_*_nldm_*.lib")))
    if len(files) != 6:
        print("FAIL %s holds %d sequential Liberty files, not 6 (LVT and SLVT at SS, TT and FF)" % (source, len(files)))
        return 1
    os.makedirs(target, exist_ok=True)
    manifest = []
    for path in files:
        with open(path) as handle:
            text, dropped = strip_gate_conditions(handle.read(), path)
        name = os.path.join(target, os.path.basename(path))
        with open(name + ".next", "w") as handle:
            handle.write(text)
        os.replace(name + ".next", name)
        manifest.append("%s  %s" % (hashlib.sha256(text.encode()).hexdigest(), os.path.basename(path)))
        print("ok %s: conditions dropped from %s" % (os.path.basename(path),
              ", ".join("%s %d" % item for item in sorted(dropped.items()))))
    with open(os.path.join(target, "sha256.next"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    os.replace(os.path.join(target, "sha256.next"), os.path.join(target, "sha256"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

# ============================================================================
# kit_macro.py             SRAM macro of the level and its size
# ============================================================================

import os
import re

KIT = "build/kit"


def sram_macro():
    """Name of the level's SRAM macro, release 1.0's unless SRAM_MACRO is set."""
    return os.environ.get("SRAM_MACRO", "fakeram_256x64")


def macro_size(name):
    """(width, height) of a macro in um, from its LEF in the kit."""
    path = os.path.join(KIT, "lef", name + ".lef")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^MACRO %s\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;" % re.escape(name), text, re.M | re.S)
    if not found:
        raise SystemExit("no SIZE of %s in %s" % (name, path))
    return float(found.group(1)), float(found.group(2))

#!/usr/bin/env python3
# ============================================================================
# bad_layout.py            Faulty copies of the layout for its checks
# ============================================================================
"""Write a copy of a DEF or netlist with one fault that a check must catch.

    bad_layout.py wide-core IN.def OUT.def        core a quarter wider, by one
                                                  more row segment
    bad_layout.py all-slvt IN.def OUT.def         every cell in its SLVT twin
    bad_layout.py early-port-register IN.def OUT.def
                                                  one state_in pin register
                                                  clocked from the root net
    bad_layout.py broken-chain IN.v OUT.v         the scan input of one flop
                                                  tied low
    bad_layout.py missing-spare IN.def OUT.def    the NAND2 of the first spare
                                                  group removed
    bad_layout.py unlisted-spare IN.def OUT.def [USED]
                                                  the first spare NAND2 that
                                                  USED does not list moved
                                                  from its tie net to the
                                                  first signal net
    bad_layout.py tied-spare-listed IN.def OUT.txt [USED]
                                                  USED, or an empty list, with
                                                  the first spare NOR2 that it
                                                  does not list added as used
    bad_layout.py tall-die IN.def OUT.def         the die 5.45 um higher
    bad_layout.py west-state-pin IN.def OUT.def   state_in_tdata[0] moved to
                                                  the middle of the west edge
    bad_layout.py wide-die IN.def OUT.def         the die 12 um wider
    bad_layout.py tile-north IN.def OUT.def       the tile macro 25 um north,
                                                  into line store 0's halo
"""

import re
import sys

PORT_REGISTER = r"u_stream_input.state_pin\[66\]$_DFF_P_"


def wide_core(text):
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    site, _, y, orient, _, step = rows[0]
    left = min(int(row[1]) for row in rows)
    right = max(int(row[1]) + int(row[4]) * int(row[5]) for row in rows)
    count = (right - left) // 4 // int(step)
    extra = "ROW ROW_WIDE %s %d %s %s DO %d BY 1 STEP %s 0 ;\n" % (site, right, y, orient, count, step)
    first = text.index("\nROW ") + 1
    return text[:first] + extra + text[first:]


def all_slvt(text):
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    components = re.sub(r"(_ASAP7_75t_)L ", r"\1SL ", text[start:end])
    return text[:start] + components + text[end:]


def early_port_register(text):
    pin = "( %s CLK )" % PORT_REGISTER
    if pin not in text:
        raise SystemExit("bad_layout: %s is not in the DEF" % pin)
    text = text.replace(" " + pin, "", 1)
    root = re.search(r"^\s*- core_clk \( PIN core_clk \)", text, re.M)
    if not root:
        raise SystemExit("bad_layout: no root net core_clk in the DEF")
    return text[:root.end()] + " " + pin + text[root.end():]


def broken_chain(text):
    match = re.search(r"^(\s*SDFH\w+\s+\S+\s*\((?:[^;]*?))\.SI\(([^)]*)\)", text, re.M)
    if not match:
        raise SystemExit("bad_layout: no scan flop in the netlist")
    return text[:match.start(2)] + "1'b0" + text[match.end(2):]


def missing_spare(text):
    component = re.search(r"^\s*- (spare_\w+_nand2) [^;]*;\n", text, re.M)
    if not component:
        raise SystemExit("bad_layout: no spare NAND2 in the DEF")
    name = component.group(1)
    text = text[:component.start()] + text[component.end():]
    return re.sub(r" \( %s \w+ \)" % re.escape(name), "", text)


def read_used(used_file):
    if not used_file:
        return ""
    with open(used_file) as handle:
        return handle.read()


def unused_spares(text, kind, used_list):
    used = {line.split("#")[0].split()[0] for line in used_list.splitlines() if line.split("#")[0].strip()}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    names = [name for name in re.findall(r"^\s*- (spare_\w+_%s) " % kind, components, re.M) if name not in used]
    if not names:
        raise SystemExit("bad_layout: every spare %s is listed as used" % kind)
    return names


def unlisted_spare(text, used_file=None):
    names = unused_spares(text, "nand2", read_used(used_file))
    pin = " ( %s A )" % names[0]
    if pin not in text:
        raise SystemExit("bad_layout:%s is on no net" % pin)
    text = text.replace(pin, "", 1)
    start = text.index("\nNETS ")
    net = re.compile(r"^\s*- (?!spare_)\S+", re.M).search(text, start)
    return text[:net.end()] + pin + text[net.end():]


def tied_spare_listed(text, used_file=None):
    used_list = read_used(used_file)
    name = unused_spares(text, "nor2", used_list)[0]
    head = used_list.rstrip("\n") + "\n" if used_list.strip() else ""
    return head + "%s NOR2x1 spare left tied\n" % name


def tall_die(text):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit("bad_layout: no DIEAREA from the origin in the DEF")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    higher = int(die.group(2)) + round(5.45 * units)
    return text[:die.start()] + "DIEAREA ( 0 0 ) ( %s %d ) ;" % (die.group(1), higher) + text[die.end():]


def west_state_pin(text):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    pin = re.search(r"- state_in_tdata\[0\] \+ NET .*?(\+ (?:FIXED|PLACED)) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.S)
    if not die or not pin:
        raise SystemExit("bad_layout: no DIEAREA or no placed pin state_in_tdata[0] in the DEF")
    moved = "+ PLACED ( 0 %d ) E ;" % (int(die.group(2)) // 2)
    return text[:pin.start(1)] + moved + text[pin.end():]


def die_box(text):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit("bad_layout: no DIEAREA from the origin in the DEF")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return die, units


def wide_die(text):
    die, units = die_box(text)
    wider = int(die.group(1)) + round(12.0 * units)
    return text[:die.start()] + "DIEAREA ( 0 0 ) ( %d %s ) ;" % (wider, die.group(2)) + text[die.end():]


def tile_north(text):
    _, units = die_box(text)
    macro = re.search(r"(- u_tile_stats\.u_tile_ram\.u_macro \S+ .*?\+ (?:FIXED|PLACED) \( (\d+) )(\d+)( \))", text, re.S)
    if not macro:
        raise SystemExit("bad_layout: no placed tile macro in the DEF")
    moved = int(macro.group(3)) + round(25.0 * units)
    return text[:macro.start(3)] + str(moved) + text[macro.end(3):]


FAULTS = {
    "wide-core": wide_core,
    "all-slvt": all_slvt,
    "early-port-register": early_port_register,
    "broken-chain": broken_chain,
    "missing-spare": missing_spare,
    "unlisted-spare": unlisted_spare,
    "tied-spare-listed": tied_spare_listed,
    "tall-die": tall_die,
    "west-state-pin": west_state_pin,
    "wide-die": wide_die,
    "tile-north": tile_north,
}


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in FAULTS:
        raise SystemExit(__doc__)
    fault, source, target, *more = sys.argv[1:]
    with open(source) as handle:
        text = FAULTS[fault](handle.read(), *more)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

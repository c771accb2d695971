#!/usr/bin/env python3
# ============================================================================
# region_crossings.py      Nets between the west region and the band
# ============================================================================

import argparse
import re
import statistics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--west", type=float, required=True, help="east edge of the west region (um)")
    parser.add_argument("--band", type=float, nargs=2, required=True, help="band's y range (um)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[name] = (int(x) / units, int(y) / units)
    if not places:
        raise SystemExit("region_crossings: no placed component in %s" % args.def_file)

    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    lengths = []
    for net in re.split(r"\n\s*- ", nets)[1:]:
        points = [places[name] for name in re.findall(r"\( (\S+) \S+ \)", net.split(";")[0]) if name in places]
        west = any(x < args.west for x, _ in points)
        band = any(x >= args.west and args.band[0] <= y <= args.band[1] for x, y in points)
        if west and band:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            lengths.append(max(xs) - min(xs) + max(ys) - min(ys))
    if not lengths:
        raise SystemExit("region_crossings: no net joins the west region and the band")
    lengths.sort()
    print("region_crossings: %d nets, half-perimeter median %.1f um, 90%% under %.1f um, longest %.1f um"
          % (len(lengths), statistics.median(lengths), lengths[int(0.9 * len(lengths))], lengths[-1]))


if __name__ == "__main__":
    main()

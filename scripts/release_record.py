#!/usr/bin/env python3
# ============================================================================
# release_record.py        SHA-256 of the built views and route DEFs
# ============================================================================
"""release_record.py OUT RELEASE_DEFS LEVEL=CONFIG=FOLDER ...

For each level, lists the sha256 of every committed hand-off view that the
level's sign-off configuration holds to a built one ([[rebuilt]], $build
being FOLDER) beside the built file's, and the sha256 of the level's route
DEF (FOLDER/final/sod_top.def) beside its release value in RELEASE_DEFS
(sha256sum format, one line a level). Sign-off's rebuilt check holds the
views to the build within its tolerance; this record says which are equal
byte for byte. A missing file, a level without a release value or a route
DEF that differs from it fails.
"""

import hashlib
import os
import sys
import tomllib


def digest(path):
    if not os.path.isfile(path):
        raise SystemExit("FAIL no file %s" % path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    out, release_path = argv[1:3]
    release = {}
    with open(release_path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                value, level = line.split()
                release[level] = value
    rows = [("Level", "File", "Committed sha256", "Built sha256", "Equal")]
    status = 0
    for item in argv[3:]:
        level, config, folder = item.split("=")
        with open(config, "rb") as handle:
            pairs = tomllib.load(handle).get("rebuilt", [])
        if not pairs:
            raise SystemExit("FAIL %s names no rebuilt view" % config)
        for pair in pairs:
            built = pair["built"].replace("$build", folder)
            committed, made = digest(pair["committed"]), digest(built)
            rows.append((level, pair["committed"], committed, made, "yes" if committed == made else "no"))
        if level not in release:
            raise SystemExit("FAIL %s gives no release value of %s's route DEF" % (release_path, level))
        made = digest(os.path.join(folder, "final", "sod_top.def"))
        equal = made == release[level]
        rows.append((level, "route DEF", release[level], made, "yes" if equal else "no"))
        if not equal:
            print("FAIL %s: route DEF %s differs from its release value %s" % (level, made[:8], release[level][:8]))
            status = 1
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(t.ljust(w) for t, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(t.ljust(w) for t, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))

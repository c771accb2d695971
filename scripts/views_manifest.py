#!/usr/bin/env python3
# ============================================================================
# views_manifest.py        SHA-256 manifest of the hand-off views
# ============================================================================
"""views_manifest.py MANIFEST VIEW...

Writes one line for each view, in the form that sha256sum -c reads in the
manifest's folder, sorted by name.
"""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    manifest = sys.argv[1]
    folder = os.path.dirname(os.path.abspath(manifest))
    names = sorted(os.path.relpath(os.path.abspath(view), folder) for view in sys.argv[2:])
    lines = ["%s  %s\n" % (digest(os.path.join(folder, name)), name) for name in names]
    with open(manifest + ".next", "w") as handle:
        handle.writelines(lines)
    os.replace(manifest + ".next", manifest)
    print("views_manifest: %d views in %s" % (len(lines), manifest))


if __name__ == "__main__":
    main()

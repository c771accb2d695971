# ============================================================================
# sod_eco1.faults.toml     Planted faults of the revision's own checks
# ============================================================================

# As for release 1.0, each command hands make its input with -o (the layout,
# or the patched copy), so that the check reads the copied files as they
# stand and no stage is built again.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

[[fault]]
name    = "spare_taken_unlisted"
build   = "python3 tests/layout/bad_layout.py unlisted-spare $build/final/sod_top.def $build/final/sod_top.def $build/reports/spares_used.txt"
command = "make check-spares BUILD=$build -o $build/final/sod_top.def"
says    = "is used but not listed"

[[fault]]
name    = "tied_spare_listed"
build   = "python3 tests/layout/bad_layout.py tied-spare-listed $build/final/sod_top.def $build/reports/spares_used.txt $build/reports/spares_used.txt"
command = "make check-spares BUILD=$build -o $build/final/sod_top.def"
says    = "is listed as used but is still tied"

# ----------------------------------------------------------------------------
# Scan shift and reset of the revision
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/layout/bad_layout.py broken-chain $build/final/sod_top.v $build/final/sod_top.v"
command = "make scan-sim BUILD=$build -o $build/final/sod_top.def"
says    = "MISMATCH chain"
needs   = ["$build/final/sod_top.v", "build/kit/lib/*"]

[[fault]]
name    = "run_mode_unreset"
build   = "patch -d $build/src -p1 < tests/faults/run_mode_unreset.patch"
command = "make reset-xcheck DESIGN=$build/src/design.json BENCH_DIR=$build/bench -o $build/src/design.json"
says    = "unknown control output"

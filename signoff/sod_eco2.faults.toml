# ============================================================================
# sod_eco2.faults.toml     Planted faults of revision 1.4's checks
# ============================================================================

# As for release 1.0, each command hands make its layout input with -o, so
# that the check reads the copied file as it stands and no stage is built
# again. The level has no placed layout of its own, so the floorplan check
# of its final DEF has no planted fault here.

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

[[fault]]
name    = "core_widened"
build   = "python3 tests/layout/bad_layout.py wide-core $build/final/sod_top.def $build/final/sod_top.def"
command = "make check-utilization BUILD=$build -o $build/final/sod_top.def"
says    = "is outside 54 +/- 2%"

[[fault]]
name    = "all_cells_slvt"
build   = "python3 tests/layout/bad_layout.py all-slvt $build/final/sod_top.def $build/final/sod_top.def"
command = "make check-vt-share BUILD=$build -o $build/final/sod_top.def"
says    = "is over 28%"

[[fault]]
name    = "port_register_on_clock_root"
build   = "python3 tests/layout/bad_layout.py early-port-register $build/final/sod_top.def $build/final/sod_top.def"
command = "make check-clocks BUILD=$build -o $build/final/sod_top.def"
says    = "port registers spread"
needs   = ["build/kit/lib/*"]
release = true

[[fault]]
patch   = "tests/faults/clock_path_limit_10ps.patch"
command = "make check-clock-slew BUILD=$build -o $build/final/sod_top.def"
says    = "over the -clock_path limit of 10.0 ps"
needs   = ["$build/final/sod_top.spef", "build/kit/lib/*"]
release = true

# The layout is a change on sod_lp's, so a taken spare must be listed and a
# listed one must have left its tie net.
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
# Scan shift and reset
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/layout/bad_layout.py broken-chain $build/final/sod_top.v $build/final/sod_top.v"
command = "make scan-sim BUILD=$build -o $build/final/sod_top.def"
says    = "MISMATCH chain"
needs   = ["$build/final/sod_top.v", "build/kit/lib/*"]

# The level simulates its own patched copy.
[[fault]]
name    = "run_mode_unreset"
build   = "patch -d $build/src -p1 < tests/faults/run_mode_unreset.patch"
command = "make reset-xcheck DESIGN=$build/src/design.json BENCH_DIR=$build/bench -o $build/src/design.json"
says    = "unknown control output"

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The patched derivation runs again under make, ahead of the test.
[[fault]]
patch   = "tests/faults/kit_withdraws_nothing.patch"
command = "make test-withdrawn-macro"
says    = "the error does not name fakeram7_2048x39"

# ============================================================================
# sod_hd.faults.toml       Planted faults of the 1,920-pixel derivative's checks
# ============================================================================

# As for release 1.0, each command hands make its layout input with -o, so
# that the check reads the copied file as it stands and no stage is built
# again. The checks read the level's macro from SRAM_MACRO.

# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_input_open"
build   = "sed -i '0,/ SI )/s/ ( [^()]* SI )//' $build/6_place.def"
command = "make check-floorplan BUILD=$build FLOOR_PLAN=compact SRAM_MACRO=fakeram7_128x64 -o $build/6_place.odb"
says    = "forks or breaks after"
needs   = ["$build/6_place.def"]

# The derivative's outline and the tile macro's place (plan, derivative with
# 1,920-pixel line stores)
[[fault]]
name    = "die_too_wide"
build   = "python3 tests/layout/bad_layout.py wide-die $build/6_place.def $build/6_place.def"
command = "make check-floorplan BUILD=$build FLOOR_PLAN=compact SRAM_MACRO=fakeram7_128x64 -o $build/6_place.odb"
says    = "is over 16900 um2"
needs   = ["$build/6_place.def"]

[[fault]]
name    = "tile_macro_out_of_band"
build   = "python3 tests/layout/bad_layout.py tile-north $build/6_place.def $build/6_place.def"
command = "make check-floorplan BUILD=$build FLOOR_PLAN=compact SRAM_MACRO=fakeram7_128x64 -o $build/6_place.odb"
says    = "is not in the centre band with its halo"
needs   = ["$build/6_place.def"]

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

[[fault]]
name    = "core_widened"
build   = "python3 tests/layout/bad_layout.py wide-core $build/final/sod_top.def $build/final/sod_top.def"
command = "make check-utilization BUILD=$build SRAM_MACRO=fakeram7_128x64 -o $build/final/sod_top.def"
says    = "is outside 54 +/- 2%"

[[fault]]
name    = "all_cells_slvt"
build   = "python3 tests/layout/bad_layout.py all-slvt $build/final/sod_top.def $build/final/sod_top.def"
command = "make check-vt-share BUILD=$build SRAM_MACRO=fakeram7_128x64 -o $build/final/sod_top.def"
says    = "is over 28%"

[[fault]]
name    = "port_register_on_clock_root"
build   = "python3 tests/layout/bad_layout.py early-port-register $build/final/sod_top.def $build/final/sod_top.def"
command = "make check-clocks BUILD=$build SRAM_MACRO=fakeram7_128x64 -o $build/final/sod_top.def"
says    = "port registers spread"
needs   = ["build/kit/lib/*"]
release = true

[[fault]]
patch   = "tests/faults/clock_path_limit_10ps.patch"
command = "make check-clock-slew BUILD=$build SRAM_MACRO=fakeram7_128x64 -o $build/final/sod_top.def"
says    = "over the -clock_path limit of 10.0 ps"
needs   = ["$build/final/sod_top.spef", "build/kit/lib/*"]
release = true

[[fault]]
name    = "spare_input_floating"
build   = "sed -i '0,/_nand2 B )/s/ ( spare_[a-z0-9]*_nand2 B )//' $build/final/sod_top.def"
command = "make check-spares BUILD=$build SRAM_MACRO=fakeram7_128x64 -o $build/final/sod_top.def"
says    = "/B is on -, not spare_"

# ----------------------------------------------------------------------------
# Scan shift and reset
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/layout/bad_layout.py broken-chain $build/final/sod_top.v $build/final/sod_top.v"
command = "make scan-sim BUILD=$build SRAM_MACRO=fakeram7_128x64 SRAM_MODEL=$build/src/tb/models/fakeram7_128x64.v -o $build/final/sod_top.def"
says    = "MISMATCH chain"
needs   = ["$build/final/sod_top.v", "build/kit/lib/*", "$build/src/tb/models/fakeram7_128x64.v"]

# The level simulates its own copy.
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

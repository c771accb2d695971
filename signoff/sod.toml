# ============================================================================
# sod.toml                 Sign-off configuration of the detector level
# ============================================================================

include = "signoff/sod.limits.toml"
design = "design.json"
patience = 3

# The build folder; a trial layout is judged with -D build=FOLDER.
[vars]
build = "build/sod"

[files]
synth = "$build/synth/sod_top.v"
def   = "$build/final/sod_top.def"
gds   = "$build/final/sod_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sod_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis, and test mode only selects the raw resets"

# ============================================================================
# sod_hd.faults.toml       Planted faults of the 1,920-pixel derivative's checks
# ============================================================================

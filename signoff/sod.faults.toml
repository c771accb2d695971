# ============================================================================
# sod.faults.toml          Planted faults of the project's own checks
# ============================================================================

# ============================================================================
# pre_cts.tcl              laypnr options of the clock tree builder
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a limit bounds it,
# and the port registers must stay within 30 ps of each other.
lappend cts_args -max_skew 20

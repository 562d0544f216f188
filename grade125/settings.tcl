# ==============================================================================
# settings.tcl : build settings of the 125 MHz speed grade
# ==============================================================================

# Sourced last by flow/settings.tcl when RLW_BUILD_SETTINGS names this file
# (architecture, section 12). The grade is revision 2 with core_clk at
# 125 MHz; every other setting is the 115 MHz grade's.

# Core clock period and the bound on crossings and reset ports, below one
# core period, as the grade's limits give them.
set core_period_ns     8.0
set crossing_bound_ns  7.9

# Synthesis maps for the grade's period.
set abc_clock_ps       8000

# The eight queue macro clock pins are clocked early, on a branch of their
# own, so that the read paths gain what the macros' 6.6 ns clock-to-output
# time leaves short at 8.0 ns. The routed target lies above the skew floor
# of the latest flop less 0.6 ns (about 1.95 ns); the capture registers keep
# the register tree's latency, since they launch the lane search stage.
set queue_clock_target 2.05

# The tree stage leaves the branch unpadded: padded there to 2.08 ns on
# placement estimates, it read 2.31 ns on the global routes, level with the
# flops (grade trial). The balance on global routes pads it to 2.2 ns,
# since the 115 MHz grade's queue macro pins came out 0.11 to 0.14 ns below
# their global route estimates once routed (run signoff-9: 2.286 to 2.397 ns
# there, 2.181 to 2.263 ns routed).
set queue_tree_target  {}
set queue_route_target 2.2

# With the queue macros off the queue region's register tree, one of its
# groups held the capture registers of both queue channels, and its buffer
# drove a wire round the strips: those registers read 2.83 ns on the global
# routes against 2.24 to 2.43 ns for the rest (grade trial). Groups that
# span a gap are split there.
set tree_split_groups  1

# The grade's limits, which hold the same outline.
set limits_file        signoff/rlw_engine_125.limits.toml

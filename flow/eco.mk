# ======================================================================
# eco.mk : timing ECO settings of hawkbit_tac
# ======================================================================

# The timing ECO on the routed database (eco.tcl) reads the sign-off
# extraction. Stages below the floor get faster cells on their paths,
# stages above the top give slack back by recovery alone, and no
# endpoint may end below its floor at SS or FF. The top leaves 5 ps of
# the 150 ps band. lane_s0's compare (onset to lane_p0_zero, all RVT)
# sets the top at 281.5 ps after extraction in release-1.5, which
# recovery cannot lower, so the floor stands 140 ps below it.
export TAC_ECO_FLOOR               ?= 140
export TAC_ECO_TOP                 ?= 285
export TAC_ECO_HOLD_FLOOR          ?= 12

# Only flavour swaps are made, which keep footprint, pins and wires. A
# drive change moved pins, and the incremental detailed route after it
# went over the whole block again (run eco-1).

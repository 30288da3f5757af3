# ======================================================================
# eco.mk : timing ECO settings of hawkbit_tac
# ======================================================================

# The timing ECO on the routed database (eco.tcl) reads the sign-off
# extraction. Stages below the floor get faster cells on their paths,
# stages above the top give slack back by recovery alone, and no
# endpoint may end below its floor at SS or FF. The top leaves 5 ps of
# the 150 ps band.
export TAC_ECO_FLOOR               ?= 125
export TAC_ECO_TOP                 ?= 270
export TAC_ECO_HOLD_FLOOR          ?= 12
export TAC_ECO_UPSIZE_FANOUT       ?= 8

# Drive changes are off. A new drive moves pins, and the incremental
# detailed route that follows went over the whole block again (still at
# half of its first pass after 8.5 minutes, at 26 GB). Flavour swaps keep
# footprint and pins and need no routing.
export TAC_ECO_DRIVES              ?= 0

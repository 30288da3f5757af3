# ======================================================================
# global_place_done.tcl : supplies for new cells, then the placement check
# ======================================================================

# Port and timing buffers from global placement have open supply pins
# until they are connected by the global rules of the grid.
global_connect
source $::env(TAC_CHECK_GLOBAL_PLACE)

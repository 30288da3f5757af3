# ======================================================================
# fill.mk : fill cell settings of hawkbit_tac
# ======================================================================

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# The detailed placer fills each gap with cells of its neighbours'
# implant, so the gaps beside the band swap's SLVT cells need SLVT fill
# (DPL-0050 otherwise). Fill and decap carry no logic, so the SLVT share
# of the specification does not count them.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                               DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                               DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

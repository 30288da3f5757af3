# ======================================================================
# pdn.tcl : M8 and M9 mesh with via stacks to rails and SRAMs
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M9 straps are the block's supply pins. Signals keep M2 to M7, so
# the mesh stands on M8 and M9 alone and reaches the rails by stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Every rail stack to M9 passes M8. A wider M8 strap, or one over a rail,
# blocks the stacks of the rails beside it (PDN-0179), so each M8 strap
# is 72 nm wide and lies midway between two rails (rail pitch 0.27 um).
add_pdn_stripe -grid core -layer M8 -width 0.072 -spacing 5.598 -pitch 11.34 -offset 2.799
add_pdn_stripe -grid core -layer M9 -width 0.32  -spacing 5.08  -pitch 10.8  -offset 2.7

# pdngen packs cuts closer than the DRC deck allows: V6 wants at least a
# 78 nm pitch and V8 at least 114 nm. The stacks pass both levels, so they
# take the wider pitch at every level.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 bars across the whole macro,
# reached by stacks under the M9 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

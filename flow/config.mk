# ======================================================================
# config.mk : ORFS settings of hawkbit_tac on ASAP7
# ======================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM        = asap7
export DESIGN_NAME     = hawkbit_tac
export DESIGN_NICKNAME = hawkbit_tac

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

RTL_LIST ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/hawkbit_tac.sdc

# SDC_FILE is unset after synthesis, so the clock-tree hook reads this one
export TAC_SDC_FILE   = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------

# RVT comes first and gives the flops and clock buffers. SLVT is loaded
# only for the band swap after placement and after the tree
# (band_vt.tcl), so it is kept from synthesis, repair and the tree below.
export ASAP7_USE_VT   ?= RVT LVT SLVT

# Synthesis maps at SS, and the flow repairs setup at SS and hold at FF.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns these lists after the design, so they are
# overridden. DFFHQx4 has no scan twin, and every flop must become an
# SDFH. The platform adds SL fill and decap for the extra flavour, but
# SLVT is there for the band swap alone, so fill stays RVT and LVT.
#
# The platform keeps every fractional drive (xp33 to xp67, x1p5) out to
# ease congestion, and with them the functions that exist in no other
# drive (three- and four-input AOI and OAI, MAJI, HA, NAND4), which ABC
# then builds from two or three simpler cells. Those functions are used
# here. The fractional drives of functions that have a full drive stay
# out, as do the HB delay cells, which ABC would take for buffers.
override export DONT_USE_CELLS = SDF* ICG* DFFHQx4* *_ASAP7_75t_SL HB*_ASAP7* \
                                 INVxp33_ASAP7* INVxp67_ASAP7* \
                                 NAND2xp33_ASAP7* NAND2xp5_ASAP7* NAND2xp67_ASAP7* NAND2x1p5_ASAP7* \
                                 NOR2xp33_ASAP7* NOR2xp67_ASAP7* NOR2x1p5_ASAP7* \
                                 NAND3xp33_ASAP7* NOR3xp33_ASAP7* \
                                 AOI21xp33_ASAP7* AOI21xp5_ASAP7* OAI21xp33_ASAP7* OAI21xp5_ASAP7* \
                                 AOI22xp33_ASAP7* AOI22xp5_ASAP7* OAI22xp33_ASAP7* OAI22xp5_ASAP7* \
                                 AOI211xp5_ASAP7* AOI221xp5_ASAP7* XOR2xp5_ASAP7* XNOR2xp5_ASAP7*
override export FILL_CELLS     = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                   DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                   DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS  = 909
export SYNTH_HIERARCHICAL      = 0
export SYNTH_OPERATIONS_ARGS   = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/scripts/synth_keep.tcl
# ABC's speed script: ABC_AREA = 1 placed 79,404 cells (10,323 um2) for
# 68,507 (9,995 um2) here, with the same worst slack.
export ABC_AREA               ?= 0

# The stock adder map turns increments into ripple chains of HAxp5 (the
# solver missed 909 ps by 662 ps before placement); without it, nothing
# failed before placement.
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline was sized for 56% starting utilization on a 3:2 core at the
# RTL freeze and is now fixed (doc/specification.rst, Outline). The checks
# judge every run against it.
export DIE_AREA               = 0 0 207.63 139.86
export CORE_AREA              = 2.16 2.16 205.47 137.70
export TAC_UTILIZATION        = 56
export TAC_ASPECT             = 1.5
export TAC_SCAN_CHAINS        = 16
export TAC_CSR_SCAN_CHAINS    = 1

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/scripts/floorplan_area.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/scripts/macro_place.tcl
export PDN_TCL                = $(FLOW_DIR)/scripts/pdn.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A datapath register over TAC_CLONE_LOADS loads, counted past buffers
# and inverters, is cloned from the first placement, at 4 below the
# specification's 24 for the scan link and the gates that repair clones.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/clone_stitch.tcl
export TAC_CLONE_LOADS               = 20
export TAC_CLONE_INVERTER            = INVx2_ASAP7_75t_R
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/scripts/pin_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scripts/global_place_done.tcl
export TAC_CHECK_GLOBAL_PLACE        = $(PROJECT_DIR)/scripts/check_global_place.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/scripts/place_repair.tcl

export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                ?= 0.68
export TNS_END_PERCENT               = 100

# Repair aims at 75% of Liberty's slew limit. At 100%, a scan-enable net of
# 76 loads came out of routing at 374 ps against 320 ps at SS.
export SLEW_MARGIN                   = 25
# The same target in ps (75% of 320 ps at SS), for the project's own
# recovery and ECO moves, which must leave nothing for repair_design.
export TAC_REPAIR_SLEW               = 240
export TAC_PLACE_SETUP_MARGIN        = 30

# Band swap after detailed placement and again after the tree
# (band_vt.tcl): arithmetic stages below the floor get faster cells on
# their worst paths. The cap leaves room under the 25% SLVT limit of
# the specification.
export TAC_PLACE_BAND_FLOOR          ?= 120
export TAC_SLVT_CAP                  ?= 20

# Recovery after the swap (recover.tcl): cells on paths with more than
# the floor go back to RVT and smaller drives. Before the tree the floor
# is kept high, because propagated clocks take 25 to 100 ps from a
# stage's slack.
export TAC_PLACE_RECOVER_FLOOR       ?= 200

# ----------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# The settings of the clock tree and later stages are kept in a file of
# their own, so that a change there redoes the tree and what follows,
# not the synthesis.
include $(FLOW_DIR)/stages.mk

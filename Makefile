# ======================================================================
# Makefile : flow stages, checks and sign-off of hawkbit_tac
# ======================================================================

DESIGN    := hawkbit_tac
BUILD     ?= build/$(DESIGN)
# Releases run at this thread count, which enters the placement and
# routing results, so a build repeats them only at the same count.
NUM_CORES ?= 7
PYTHON    ?= python3

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the ORFS flow directory)
endif

RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base
KEYS      := $(BUILD)/keys

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
        NUM_CORES=$(NUM_CORES)

# Settings as the flow sees them, for the checks
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: all synth floorplan global-place place cts grt route eco final ci-flow vt-setup checks early signoff records band clean
all: place

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# Each key changes only when the content of its inputs, the RTL list or
# the command-line settings change, so a stage is redone for new content
# and never for a new date alone.
RTL_FILES           := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_FILES         := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(RTL_FILES))
VT_INPUTS           := flow/scripts/band_vt.tcl scripts/band_stages.tcl constraints/func.sdc \
                       flow/scripts/recover.tcl
SYNTH_INPUTS        := $(SYNTH_FILES) constraints/$(DESIGN).sdc flow/config.mk \
                       flow/scripts/synth_keep.tcl
FLOORPLAN_INPUTS    := flow/scripts/floorplan_area.tcl flow/scripts/scan_replace.tcl \
                       flow/scripts/macro_place.tcl flow/scripts/pdn.tcl
GLOBAL_PLACE_INPUTS := flow/scripts/scan_stitch.tcl flow/scripts/pin_place.tcl \
                       flow/scripts/global_place_done.tcl scripts/check_global_place.tcl
PLACE_INPUTS        := flow/scripts/place_repair.tcl $(VT_INPUTS)
CTS_INPUTS          := flow/stages.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_budgets.tcl $(VT_INPUTS)
GRT_INPUTS          := flow/stages.mk
ROUTE_INPUTS        := flow/stages.mk
ECO_INPUTS          := flow/eco.mk flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_check.tcl scripts/band_stages.tcl \
                       constraints/func.sdc constraints/shift.sdc
FILL_INPUTS         := flow/fill.mk flow/config.mk flow/stages.mk flow/scripts/fill.tcl
FINAL_INPUTS        := flow/stages.mk flow/scripts/layer_rc.tcl

$(KEYS)/%.key: FORCE
	@scripts/content_key.sh $@ "$(MAKEOVERRIDES) $(SYNTH_FILES)" $($(shell echo $* | tr a-z A-Z)_INPUTS)

FORCE:

# ----------------------------------------------------------------------
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(KEYS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(KEYS)/floorplan.key
	$(ORFS) do-floorplan

global-place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(KEYS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The band swap runs in the flow's own environment, in a session of its
# own on the stage's database, and writes the next one.
band_vt = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/band_vt.tcl RUN_LOG_NAME_STEM=$(2) TAC_VT_STAGE=$(3) \
          TAC_VT_INPUT=$(abspath $(RESULTS))/$(1).odb TAC_VT_OUTPUT=$(abspath $(RESULTS))/$(2).odb

# Recovery follows the swap in a session of its own and writes the
# stage's last database.
recover = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/recover.tcl RUN_LOG_NAME_STEM=$(2) TAC_RECOVER_STAGE=$(3) \
          TAC_RECOVER_INPUT=$(abspath $(RESULTS))/$(1).odb TAC_RECOVER_OUTPUT=$(abspath $(RESULTS))/$(2).odb

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(KEYS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	$(call band_vt,3_5_place_dp,3_6_place_vt,place)
	$(call recover,3_6_place_vt,3_7_place_recover,place)
	cp $(RESULTS)/3_7_place_recover.odb $(RESULTS)/3_place.odb
	$(ORFS) do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(KEYS)/cts.key
	$(ORFS) do-4_1_cts
	$(call band_vt,4_1_cts,4_2_cts_vt,cts)
	$(call recover,4_2_cts_vt,4_3_cts_recover,cts)
	cp $(RESULTS)/4_3_cts_recover.odb $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(KEYS)/grt.key
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(KEYS)/route.key
	$(ORFS) do-5_2_route

# The timing ECO acts on the routed database with the sign-off
# extraction and writes its moves, which a session of its own puts on
# the routed database. The fill reads the result. The ECO times mode
# func itself, and mode shift is held to the same floors by
# eco_check.tcl, from a table of the routed database and one of the ECO
# database. A miss removes the ECO database.
ECO_FILES = TAC_ECO_INPUT=$(abspath $(RESULTS))/5_2_route.odb TAC_ECO_SWAPS=$(abspath $(RESULTS))/5_3_eco.swaps.tsv \
            TAC_ECO_SPEF=$(abspath $(RESULTS))/5_3_eco.spef TAC_ECO_OUTPUT=$(abspath $(RESULTS))/5_3_eco.odb
ECO_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl TAC_CHECK_SDC=$(CURDIR)/constraints/shift.sdc \
            TAC_CHECK_SPEF=$(abspath $(RESULTS))/5_3_eco.spef

eco: $(RESULTS)/5_3_eco.odb
$(RESULTS)/5_3_eco.odb: $(RESULTS)/5_2_route.odb $(KEYS)/eco.key
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco $(ECO_FILES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_3_eco_apply $(ECO_FILES)
	$(ECO_CHECK) RUN_LOG_NAME_STEM=5_3_eco_shift_before TAC_CHECK_ODB=$(abspath $(RESULTS))/5_2_route.odb \
	    TAC_CHECK_TABLE=$(abspath $(RESULTS))/5_3_eco_shift_before.tsv || { rm -f $@; exit 1; }
	$(ECO_CHECK) RUN_LOG_NAME_STEM=5_3_eco_shift TAC_CHECK_ODB=$(abspath $(RESULTS))/5_3_eco.odb \
	    TAC_CHECK_TABLE=$(abspath $(RESULTS))/5_3_eco_shift.tsv \
	    TAC_CHECK_BEFORE=$(abspath $(RESULTS))/5_3_eco_shift_before.tsv || { rm -f $@; exit 1; }

# Fill reads flow/fill.mk, which adds the SLVT fill to the settings.
ORFS_FILL := $(subst DESIGN_CONFIG=$(CURDIR)/flow/config.mk,DESIGN_CONFIG=$(CURDIR)/flow/fill.mk,$(ORFS))
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_eco.odb $(KEYS)/fill.key
	$(ORFS_FILL) run RUN_SCRIPT=$(CURDIR)/flow/scripts/fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(ORFS) do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(KEYS)/final.key
	$(ORFS) do-finish do-gds

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

CHECK_ENV = RESULTS_DIR=$(abspath $(RESULTS)) TAC_SDC_FILE=constraints/$(DESIGN).sdc \
            SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
            MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
            MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
            TAC_UTILIZATION=$(call flow_setting,TAC_UTILIZATION) \
            TAC_ASPECT=$(call flow_setting,TAC_ASPECT) \
            TAC_DIE_AREA="$(call flow_setting,DIE_AREA)" \
            TAC_CORE_AREA="$(call flow_setting,CORE_AREA)" \
            TAC_SCAN_CHAINS=$(call flow_setting,TAC_SCAN_CHAINS) \
            TAC_CSR_SCAN_CHAINS=$(call flow_setting,TAC_CSR_SCAN_CHAINS)

checks: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_ENV) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/early

ci-flow: vt-setup checks early

# SLVT is loaded for the band swap alone: its Liberty is in, synthesis,
# repair and the tree may not pick it, and no tap or tie cell is SL.
vt-setup:
	@case " $(call flow_setting,LIB_FILES) " in *_SLVT_*) ;; \
	  *) echo "VT FAIL: no SLVT Liberty in LIB_FILES"; exit 1 ;; esac
	@case " $(call flow_setting,DONT_USE_CELLS) " in *" *_ASAP7_75t_SL "*) ;; \
	  *) echo "VT FAIL: SLVT cells are not in DONT_USE_CELLS"; exit 1 ;; esac
	@for cell in $(call flow_setting,TAP_CELL_NAME) \
	             $(call flow_setting,TIEHI_CELL_AND_PORT) $(call flow_setting,TIELO_CELL_AND_PORT); do \
	  case $$cell in *_SL) echo "VT FAIL: $$cell is an SLVT tap or tie cell"; exit 1 ;; esac; \
	done
	@echo "VT PASS: SLVT loaded for the band swap only"

# The band on any stage's database: BAND_STAGE=5_1_grt make band. The
# stage is named in the environment, because a variable on make's
# command line enters every stage key and would rebuild the layout.
BAND_STAGE ?= 3_place
band: $(RESULTS)/$(BAND_STAGE).odb
	$(CHECK_ENV) RECORD_ODB=$(RESULTS)/$(BAND_STAGE).odb openroad -threads $(NUM_CORES) -no_init -exit scripts/band_record.tcl

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every result is rebuilt from the committed files, then judged by the
# sign-off command and the project's own records. The records run even
# when sign-off fails, and either failure fails the target.
records: $(RESULTS)/6_final.gds
	$(CHECK_ENV) FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" \
	    scripts/records.sh $(BUILD)/records

signoff: $(RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN).toml; status=$$?; \
	$(MAKE) --no-print-directory records || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci ci-function ci-model ci-unit
# The flow part (synthesis, floorplan and global placement with their
# checks, about 20 minutes) runs beside the function, model, unit and ECO
# checks (about 12 minutes together), with its log printed after them, so
# that CI takes about as long as the flow part. Either failing fails it.
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-flow > $(BUILD)/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory -k ci-function ci-model ci-unit ci-eco; status=$$?; \
	wait $$flow; flow_status=$$?; \
	echo "== ci-flow, run beside the checks above"; cat $(BUILD)/ci-flow.log; \
	if [ $$flow_status -ne 0 ]; then echo "ci: ci-flow failed"; status=1; fi; \
	exit $$status

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/ci-function

ci-model:
	TAC_MODEL_SCRATCH=$(abspath $(BUILD))/model $(PYTHON) model/test_model.py

ci-unit:
	tests/unit/reset_run.sh $(BUILD)/unit

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Views for the SoC from the signed-off database and the extraction of
# the last sign-off run, which writes to its default folder. Name the run
# with HANDOFF_RUN in the environment: a variable on make's command line
# enters every stage key and would rebuild the layout.
.PHONY: handoff eco-handoff
SIGNOFF_OUT := build/signoff/$(DESIGN)
HANDOFF     := $(BUILD)/handoff

handoff: $(RESULTS)/6_final.gds
	RESULTS_DIR=$(abspath $(RESULTS)) SIGNOFF_DIR=$(abspath $(SIGNOFF_OUT)) PYTHON=$(PYTHON) THREADS=$(NUM_CORES) \
	    scripts/handoff.sh $(HANDOFF)

# The ECO's own views, from its final database and the last run of its
# sign-off configuration. The script stops on a missing input, so the
# target asks for no layout stage. The band record counts the erasure
# count's 14 status registers, as in the ECO's records.
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco

eco-handoff:
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) SIGNOFF_DIR=$(abspath $(ECO_SIGNOFF_OUT)) PYTHON=$(PYTHON) THREADS=$(NUM_CORES) \
	    HANDOFF_PENDING=eco_liberty BAND_STATUS_REGISTERS=14 scripts/handoff.sh $(ECO_BUILD)/handoff

# ----------------------------------------------------------------------
# Functional ECO: erasure count
# ----------------------------------------------------------------------

# Release 1.3's RTL, constraints and flow stay as they are. The ECO's
# RTL, model and testbench are patched copies, and its layout is a
# script on release 1.3's final database.
ECO_BUILD   := build/$(DESIGN)_eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_RESULTS := $(ECO_BUILD)/results/asap7/$(DESIGN)/base
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))

.PHONY: eco-source eco-synth
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done

# Synthesis of the patched copy with release 1.3's settings, the
# reference netlist for equivalence and the source of the new cells.
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(RTL_FILES))"

# The ECO script works on release 1.3's final database in the flow's
# environment (with the fill cells of flow/fill.mk) and writes the ECO's
# routed database, which the flow's last stages finish. Its key holds
# the scripts, the settings and both netlists.
include eco/eco.mk
ECO_KEY    := $(ECO_BUILD)/keys/eco_layout.key
ORFS_ECO   := $(subst WORK_HOME=$(abspath $(BUILD)),WORK_HOME=$(abspath $(ECO_BUILD)),$(ORFS))
ORFS_ECO_FILL := $(subst DESIGN_CONFIG=$(CURDIR)/flow/config.mk,DESIGN_CONFIG=$(CURDIR)/flow/fill.mk,$(ORFS_ECO))
ECO_LAYOUT = TAC_COUNT_INPUT=$(abspath $(RESULTS))/6_final.odb TAC_COUNT_PATCH=$(abspath $(ECO_RESULTS))/eco_patch.tcl \
             TAC_COUNT_OUTPUT=$(abspath $(ECO_RESULTS))/5_route.odb TAC_COUNT_REPORT=$(abspath $(ECO_BUILD))/reports/erase_count.txt \
             TAC_COUNT_SDC=$(CURDIR)/constraints/$(DESIGN).sdc

# The synthesis above runs this Makefile with BUILD set to the ECO's
# folder, where the rules below would stand in for the flow's own.
ifneq ($(BUILD),$(ECO_BUILD))
.PHONY: eco
eco: eco-synth $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_KEY): FORCE
	@scripts/content_key.sh $@ "" eco/eco.mk eco/erase_count.tcl eco/patch_cells.py \
	    $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_KEY)
	mkdir -p $(ECO_BUILD)/reports
	$(PYTHON) eco/patch_cells.py $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/eco_patch.tcl
	$(ORFS_ECO_FILL) run RUN_SCRIPT=$(CURDIR)/eco/erase_count.tcl RUN_LOG_NAME_STEM=5_4_erase_count $(ECO_LAYOUT)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish do-gds

# Route trial: one buffer added on release 1.3's final database and
# routed in one session, the nets that changed counted from the DEFs.
ECO_TRIAL := $(abspath $(ECO_BUILD))/trial
.PHONY: eco-route-trial
eco-route-trial: $(RESULTS)/6_final.gds
	mkdir -p $(ECO_TRIAL)
	$(ORFS_ECO_FILL) run RUN_SCRIPT=$(CURDIR)/eco/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
	    TAC_TRIAL_INPUT=$(abspath $(RESULTS))/6_final.odb TAC_TRIAL_OUTPUT=$(ECO_TRIAL)/trial.odb \
	    TAC_TRIAL_DEF_BEFORE=$(ECO_TRIAL)/before.def TAC_TRIAL_DEF_AFTER=$(ECO_TRIAL)/after.def \
	    'TAC_TRIAL_DRIVER=u_csr.csr_s2_rd_select*44*'
	$(PYTHON) eco/route_diff.py $(ECO_TRIAL)/before.def $(ECO_TRIAL)/after.def $(ECO_TRIAL)/nets.tsv

# Sign-off of the ECO design and its records, as for release 1.3.
# SIGNOFF_ARGS=--release in the environment runs the release bars.
.PHONY: eco-signoff
eco-signoff: eco
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory eco-records || status=1; \
	exit $$status
endif

# ----------------------------------------------------------------------
# ECO records
# ----------------------------------------------------------------------

# The project's records on the ECO's final database. Its floorplan and
# placement are release 1.3's, its four-state testbench is the patched
# copy, and the 14 flops of the erasure count are status registers of
# the band. The script stops on a missing input, so the target asks for
# no layout stage.
.PHONY: eco-records
eco-records:
	$(CHECK_ENV) FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" \
	    RESULTS_DIR=$(abspath $(ECO_RESULTS)) SIGNOFF_DIR=$(abspath build/signoff/$(DESIGN)_eco) \
	    PLACEMENT_DIR=$(abspath $(RESULTS)) XPROP_BENCH=$(abspath $(ECO_SOURCE))/tb/xprop_tb.v \
	    BAND_STATUS_REGISTERS=14 LATENCY_BASE=$(DESIGN) DESIGN_JSON=eco/design.json \
	    scripts/records.sh $(ECO_BUILD)/records

# ----------------------------------------------------------------------
# ECO testbench
# ----------------------------------------------------------------------

# The patched copy is made again first, so that the bench runs on the
# patches as they stand.
.PHONY: ci-eco
ci-eco: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/ci-eco

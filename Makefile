# ======================================================================
# Makefile : flow stages, checks and sign-off of hawkbit_tac
# ======================================================================

DESIGN    := hawkbit_tac
BUILD     ?= build/$(DESIGN)
# Releases run at this thread count, which enters the placement and
# routing results, so a build repeats them only at the same count.
NUM_CORES ?= 12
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
GLOBAL_PLACE_INPUTS := flow/scripts/clone_stitch.tcl flow/scripts/fanout_clone.tcl scripts/band_stages.tcl \
                       flow/scripts/scan_stitch.tcl flow/scripts/pin_place.tcl \
                       flow/scripts/global_place_done.tcl scripts/check_global_place.tcl
PLACE_INPUTS        := flow/scripts/place_repair.tcl $(VT_INPUTS)
CTS_INPUTS          := flow/stages.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_budgets.tcl $(VT_INPUTS)
GRT_INPUTS          := flow/stages.mk
ROUTE_INPUTS        := flow/stages.mk
ECO_INPUTS          := flow/eco.mk flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_check.tcl scripts/band_stages.tcl \
                       constraints/func.sdc constraints/shift.sdc
FILL_INPUTS         := flow/fill.mk flow/config.mk flow/stages.mk flow/scripts/fill.tcl flow/scripts/route_repair.tcl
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

# The nets of the router's last violations are routed again on the ECO
# database. Fill reads flow/fill.mk, which adds the SLVT fill to the
# settings.
ORFS_FILL := $(subst DESIGN_CONFIG=$(CURDIR)/flow/config.mk,DESIGN_CONFIG=$(CURDIR)/flow/fill.mk,$(ORFS))
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_eco.odb $(KEYS)/fill.key
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_3_route_repair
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

# The erasure count's flops are status registers, which the band record
# counts apart.
BAND_STATUS_REGISTERS := 14

# Every result is rebuilt from the committed files, then judged by the
# sign-off command and the project's own records. The records run even
# when sign-off fails, and either failure fails the target.
records: $(RESULTS)/6_final.gds
	$(CHECK_ENV) FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" LATENCY_BASE=$(DESIGN) \
	    BAND_STATUS_REGISTERS=$(BAND_STATUS_REGISTERS) scripts/records.sh $(BUILD)/records

# SIGNOFF_ARGS=--release in the environment runs the release bars.
signoff: $(RESULTS)/6_final.gds bench-source
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory records || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

# The top-level testbench is locked, so the release's tests are a patch
# on a copy, made again before every run that reads it.
.PHONY: bench-source
bench-source:
	rm -rf build/bench
	mkdir -p build/bench/tb
	cp tb/hawkbit_tac_tb.v build/bench/tb/
	patch -s -p1 -d build/bench < tb/hawkbit_tac_tb.patch

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci ci-function ci-model ci-unit
# The flow part (synthesis, floorplan and global placement with their
# checks, about 20 minutes) runs beside the function, model and unit
# checks (about 12 minutes together), with its log printed after them, so
# that CI takes about as long as the flow part. Either failing fails it.
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-flow > $(BUILD)/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory -k ci-function ci-model ci-unit; status=$$?; \
	wait $$flow; flow_status=$$?; \
	echo "== ci-flow, run beside the checks above"; cat $(BUILD)/ci-flow.log; \
	if [ $$flow_status -ne 0 ]; then echo "ci: ci-flow failed"; status=1; fi; \
	exit $$status

ci-function: bench-source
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
.PHONY: handoff
SIGNOFF_OUT := build/signoff/$(DESIGN)
HANDOFF     := $(BUILD)/handoff

handoff: $(RESULTS)/6_final.gds
	RESULTS_DIR=$(abspath $(RESULTS)) SIGNOFF_DIR=$(abspath $(SIGNOFF_OUT)) PYTHON=$(PYTHON) THREADS=$(NUM_CORES) \
	    BAND_STATUS_REGISTERS=$(BAND_STATUS_REGISTERS) scripts/handoff.sh $(HANDOFF)

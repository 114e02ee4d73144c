# ==============================================================================
# Makefile  Build targets of the PTS block
# ==============================================================================

NUM_CORES ?= 8
export NUM_CORES

include flow/config.mk
include $(PLATFORM_DIR)/config.mk

# The platform appends its cells to DONT_USE_CELLS, so a nested make would
# append them a second time, and the synthesis stage, whose settings include
# the list, would run again with an equal netlist.
DONT_USE_CELLS := $(sort $(DONT_USE_CELLS))

BUILD    = build/$(DESIGN_NAME)
LOGS     = $(BUILD)/logs
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
STAGE    = flow/scripts/stage.sh

settings = $(foreach name,$(1),$(name)=$($(name)))

# ------------------------------------------------------------------------------
# Inputs shared by the OpenROAD stages
# ------------------------------------------------------------------------------
COMMON_INPUTS      = flow/scripts/common.tcl \
                     flow/constraints/pts_flow.sdc \
                     flow/constraints/pts_common.sdc
COMMON_SETTINGS    = CORNERS SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS

SYNTH_SETTINGS     = PEAK_DEPTH VERILOG_FILES LIB_FILES DONT_USE_CELLS SYNTH_HDL_FRONTEND \
                     SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_CANONICALIZE_TCL
FLOORPLAN_SETTINGS = REMOVE_ABC_BUFFERS DIE_AREA CORE_AREA \
                     PLACE_SITE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
MACRO_SETTINGS     = MACRO_MASTER MACRO_HALO MACRO_CHANNEL NORTH_BAND
PIN_SETTINGS       = PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
PDN_SETTINGS       = MACRO_HALO CHANNEL_PIN_BAND MACRO_MASTER MACRO_BLOCKED_LAYERS
REGION_SETTINGS    = REGION_MODULES REGION_DENSITY
PLACE_SETTINGS     = PLACE_DENSITY ROUTING_LAYER_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO CHANNEL_MOUTH_BUFFER
SCAN_SETTINGS      = SCAN_CHAINS
REPAIR_SETTINGS    = SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS       = CTS_CLUSTER_SIZE CTS_LEAF_CELL CTS_INNER_CELL CTS_GATE_BUFFER CTS_TRUNK_CELL CTS_UNGATED_LEVELS \
                     CTS_INNER_LEVELS CTS_LEVEL_SPANS CTS_UNGATED_SPANS CTS_GATE_LEVELS CTS_TRUNK_SPACING CTS_LEAF_SIZES CTS_INNER_SIZES CTS_SKEW_SLOW CTS_SKEW_FAST CTS_BALANCE_THRESHOLD CTS_WEAKER_SPAN CTS_SETUP_SLACK_MARGIN BUFFER_CHAIN_LENGTH HOLD_SLACK_MARGIN \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO
GRT_SETTINGS       = GRT_ADJUSTMENT_METAL2 GRT_ADJUSTMENT_METAL3 GRT_ADJUSTMENT_UPPER HOLD_SLACK_MARGIN \
                     ANTENNA_CELL ANTENNA_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO
FILL_SETTINGS      = FILL_MASTERS
DRT_SETTINGS       = DRT_END_ITERATION DRT_ANTENNA_ROUNDS ANTENNA_CELL ANTENNA_ITERATIONS FILL_MASTERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_SETTINGS       = ECO_ROUNDS ECO_PORT_BUFFER ECO_SLEW_MARGIN ECO_DETOUR_BUFFER ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
                     ECO_DRT_END_ITERATION ECO_ANTENNA_ROUNDS ANTENNA_CELL FILL_MASTERS RCX_RULES \
                     CTS_SKEW_SLOW CTS_SKEW_FAST CTS_BALANCE_THRESHOLD CTS_WEAKER_SPAN CTS_LEAF_SIZES \
                     CTS_INNER_SIZES CTS_CLUSTER_SIZE CTS_LEAF_CELL BALANCE_TARGET BALANCE_MACRO_OFFSET \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO
HOLD_SETTINGS      = ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_SETUP_RESERVE ECO_DRT_END_ITERATION ECO_ANTENNA_ROUNDS \
                     ANTENNA_CELL FILL_MASTERS RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FINAL_SETTINGS     = FILL_MASTERS RCX_RULES

.PHONY: synth floorplan place cts route eco final gds views check-floorplan ci-flow clean-flow FORCE

# ==============================================================================
# Synthesis
# ==============================================================================
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: FORCE
	@$(STAGE) $@ $(LOGS)/1_synth.log \
	    "$(VERILOG_FILES) flow/scripts/synth.sh flow/scripts/synth_names.tcl flow/scripts/count_cells.tcl" \
	    "$(call settings,$(SYNTH_SETTINGS))" \
	    flow/scripts/synth.sh

# ==============================================================================
# Floorplan
# ==============================================================================
floorplan: $(BUILD)/2_5_region.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@$(STAGE) $@ $(LOGS)/2_1_floorplan.log \
	    "$< flow/scripts/floorplan.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS))" \
	    $(OPENROAD) flow/scripts/floorplan.tcl

$(BUILD)/2_2_macro_place.odb: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAGE) $@ $(LOGS)/2_2_macro_place.log \
	    "$< flow/scripts/macro_place.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(MACRO_SETTINGS))" \
	    $(OPENROAD) flow/scripts/macro_place.tcl

$(BUILD)/2_3_pin_place.odb: $(BUILD)/2_2_macro_place.odb FORCE
	@$(STAGE) $@ $(LOGS)/2_3_pin_place.log \
	    "$< flow/scripts/pin_place.tcl flow/pins.order $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(PIN_SETTINGS))" \
	    $(OPENROAD) flow/scripts/pin_place.tcl

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_pin_place.odb FORCE
	@$(STAGE) $@ $(LOGS)/2_4_pdn.log \
	    "$< flow/scripts/pdn.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(PDN_SETTINGS))" \
	    $(OPENROAD) flow/scripts/pdn.tcl

$(BUILD)/2_5_region.odb: $(BUILD)/2_4_pdn.odb FORCE
	@$(STAGE) $@ $(LOGS)/2_5_region.log \
	    "$< flow/scripts/region.tcl $(BUILD)/1_synth.v $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(REGION_SETTINGS))" \
	    $(OPENROAD) flow/scripts/region.tcl

# ==============================================================================
# Placement
# ==============================================================================
place: $(BUILD)/3_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_5_region.odb FORCE
	@$(STAGE) $@ $(LOGS)/3_1_global_place.log \
	    "$< flow/scripts/global_place.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(PLACE_SETTINGS))" \
	    $(OPENROAD) flow/scripts/global_place.tcl

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global_place.odb FORCE
	@$(STAGE) $@ $(LOGS)/3_2_scan.log \
	    "$< flow/scripts/scan_stitch.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(SCAN_SETTINGS))" \
	    $(OPENROAD) flow/scripts/scan_stitch.tcl

$(BUILD)/3_3_repair_design.odb: $(BUILD)/3_2_scan.odb FORCE
	@$(STAGE) $@ $(LOGS)/3_3_repair_design.log \
	    "$< flow/scripts/repair_design.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(REPAIR_SETTINGS))" \
	    $(OPENROAD) flow/scripts/repair_design.tcl

$(BUILD)/3_4_repair_timing.odb: $(BUILD)/3_3_repair_design.odb FORCE
	@$(STAGE) $@ $(LOGS)/3_4_repair_timing.log \
	    "$< flow/scripts/repair_timing.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(REPAIR_SETTINGS))" \
	    $(OPENROAD) flow/scripts/repair_timing.tcl

$(BUILD)/3_place.odb: $(BUILD)/3_4_repair_timing.odb FORCE
	@$(STAGE) $@ $(LOGS)/3_5_detail_place.log \
	    "$< flow/scripts/detail_place.tcl flow/scripts/report_place.tcl flow/scripts/layout_image.py $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS))" \
	    $(OPENROAD) flow/scripts/detail_place.tcl

# ==============================================================================
# Clock tree and routing
# ==============================================================================
# These stages are not part of CI. Each reports its peak memory in its log.
TIMED = /usr/bin/time -f 'stage peak memory %M kB'

cts: $(BUILD)/4_1_cts.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb FORCE
	@$(STAGE) $@ $(LOGS)/4_1_cts.log \
	    "$< flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/buffer_chains.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(CTS_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/cts.tcl

BALANCE_SETTINGS   = GRT_ADJUSTMENT_METAL2 GRT_ADJUSTMENT_METAL3 GRT_ADJUSTMENT_UPPER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     CTS_CLUSTER_SIZE CTS_LEAF_SIZES CTS_INNER_SIZES CTS_SKEW_SLOW CTS_SKEW_FAST CTS_BALANCE_THRESHOLD \
                     CTS_WEAKER_SPAN BALANCE_ROUNDS BALANCE_TARGET BALANCE_MACRO_OFFSET ANTENNA_CELL MACRO_HALO BALANCE_RC_FILE CTS_LEAF_CELL

$(BUILD)/4_2_balance.odb: $(BUILD)/4_1_cts.odb FORCE
	@$(STAGE) $@ $(LOGS)/4_2_balance.log \
	    "$< flow/scripts/clock_balance.tcl flow/scripts/clock_tree.tcl $(BALANCE_RC_FILE) $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(BALANCE_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/clock_balance.tcl

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_balance.odb FORCE
	@$(STAGE) $@ $(LOGS)/5_1_grt.log \
	    "$< flow/scripts/global_route.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(GRT_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/global_route.tcl

$(BUILD)/5_2_fill.odb: $(BUILD)/5_1_grt.odb FORCE
	@$(STAGE) $@ $(LOGS)/5_2_fill.log \
	    "$< flow/scripts/fill.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(FILL_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/fill.tcl

route: $(BUILD)/5_3_drt.odb

$(BUILD)/5_3_drt.odb: $(BUILD)/5_2_fill.odb FORCE
	@$(STAGE) $@ $(LOGS)/5_3_drt.log \
	    "$< flow/scripts/detail_route.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(DRT_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/detail_route.tcl

eco: $(BUILD)/5_4_eco.odb

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_drt.odb FORCE
	@$(STAGE) $@ $(LOGS)/5_4_eco.log \
	    "$< flow/scripts/eco.tcl flow/scripts/clock_tree.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(ECO_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/eco.tcl

# The hold endpoints that the ECO stage's repair leaves on its extraction get
# a delay cell each (flow/scripts/eco_hold.tcl).
$(BUILD)/5_5_hold.odb: $(BUILD)/5_4_eco.odb FORCE
	@$(STAGE) $@ $(LOGS)/5_5_hold.log \
	    "$< flow/scripts/eco_hold.tcl $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(HOLD_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/eco_hold.tcl

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/5_5_hold.odb FORCE
	@$(STAGE) $@ $(LOGS)/6_final.log \
	    "$< flow/scripts/final.tcl $(BUILD)/1_synth.v $(COMMON_INPUTS)" \
	    "$(call settings,$(COMMON_SETTINGS) $(FINAL_SETTINGS))" \
	    $(TIMED) $(OPENROAD) flow/scripts/final.tcl

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder, so it is
# written for build/pts. Streamed from anywhere else, the GDS would lose its
# signal vias with only a warning.
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(MACRO_MASTER).gds

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb FORCE
	@$(STAGE) $@ $(LOGS)/6_gds.log \
	    "$< $(BUILD)/6_final.def flow/scripts/stream.sh" \
	    "$(call settings,GDS_INPUTS KLAYOUT_TECH_FILE GDS_ALLOW_EMPTY)" \
	    flow/scripts/stream.sh $(BUILD) $(GDS_INPUTS)

# Picture of the routed block (build/pts/reports/6_final.png), from the final
# DEF that the GDS stage also reads.
.PHONY: routed-picture
routed-picture: $(BUILD)/6_final.gds
	@$(or $(PYTHON_EXE),python3) flow/scripts/routed_image.py $(BUILD)/6_final.def \
	    $(BUILD)/reports/6_final.png $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    > $(LOGS)/routed_picture.log 2>&1 || { tail -5 $(LOGS)/routed_picture.log; exit 1; }
	@echo "routed picture: $(BUILD)/reports/6_final.png"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views read sign-off's extraction of each corner, so a sign-off run of
# the same database must come first. VIEW_INPUTS= builds them from the files
# already in build/pts without asking the flow for them.
VIEWS              = $(BUILD)/views
VIEW_INPUTS       ?= $(BUILD)/6_final.gds
SIGNOFF_PARASITICS = build/signoff/$(DESIGN_NAME)/parasitics
VIEW_SPEF         ?= $(SIGNOFF_PARASITICS)/CORNER.spef
VIEW_MODES         = func shift
VIEW_CHECK         = $(OPENROAD) flow/scripts/check_views.tcl
GDS_CHECK          = $(or $(PYTHON_EXE),python3) flow/scripts/check_gds.py

.PHONY: check-views

views: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS) $(LOGS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp flow/pins.order      $(VIEWS)/$(DESIGN_NAME).pins.order
	@for corner in $(CORNERS); do \
	    echo "views: $$corner corner"; \
	    VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_SPEF) $(OPENROAD) flow/scripts/views.tcl \
	        > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "views: $$mode mode constraints"; \
	    VIEW_MODE=$$mode VIEW_SPEF=$(VIEW_SPEF) $(OPENROAD) flow/scripts/views_sdc.tcl \
	        > $(LOGS)/views_$$mode.log 2>&1 || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory check-views
	@ls -l $(VIEWS)

# Each view is read back by the tool that uses it. A truncated abstract and a
# model with one setup arc 0.05 ns late must fail.
VIEW_BAD_MODEL = $(VIEWS)/check/bad_views_model_shift_$(firstword $(CORNERS)).lib

check-views:
	@for check in lef supply; do \
	    VIEW_CHECK=$$check $(VIEW_CHECK) > $(LOGS)/check_views_$$check.log 2>&1 || \
	        { grep -v '^\[INFO' $(LOGS)/check_views_$$check.log | tail -20; exit 1; }; \
	    grep "^abstract\|^supply\|passed$$" $(LOGS)/check_views_$$check.log; \
	done
	@for corner in $(CORNERS); do for check in liberty netlist; do \
	    VIEW_CHECK=$$check VIEW_CORNER=$$corner $(VIEW_CHECK) > $(LOGS)/check_views_$${check}_$$corner.log 2>&1 || \
	        { grep -v '^\[INFO' $(LOGS)/check_views_$${check}_$$corner.log | tail -30; exit 1; }; \
	    grep -v '^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components' $(LOGS)/check_views_$${check}_$$corner.log; \
	done; done
	$(GDS_CHECK) $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef $(DESIGN_NAME)
	@echo "check-views: a truncated abstract must fail"
	@if VIEW_CHECK=lef VIEW_FILE=tests/cases/bad_views_truncated.lef $(VIEW_CHECK) \
	        > $(LOGS)/check_views_bad_lef.log 2>&1; then \
	    cat $(LOGS)/check_views_bad_lef.log; echo "check-views passed a truncated abstract"; exit 1; \
	 elif ! grep -q "bad_views_truncated.lef" $(LOGS)/check_views_bad_lef.log; then \
	    cat $(LOGS)/check_views_bad_lef.log; echo "check-views failed for another reason"; exit 1; \
	 else grep "FAIL\|Error\|ERROR" $(LOGS)/check_views_bad_lef.log | head -5 | cut -c1-160; fi
	@echo "check-views: a model with one setup arc 0.05 ns late must fail"
	@mkdir -p $(VIEWS)/check
	@awk -f tests/cases/bad_views_model_shift.awk $(VIEWS)/$(DESIGN_NAME)_$(firstword $(CORNERS)).lib > $(VIEW_BAD_MODEL)
	@if VIEW_CHECK=liberty VIEW_CORNER=$(firstword $(CORNERS)) VIEW_FILE=$(VIEW_BAD_MODEL) $(VIEW_CHECK) \
	        > $(LOGS)/check_views_bad_model.log 2>&1; then \
	    cat $(LOGS)/check_views_bad_model.log; echo "check-views passed a shifted model arc"; exit 1; \
	 elif ! grep -q "^FAIL model .* at s_axis_tdata\[0\] setup" $(LOGS)/check_views_bad_model.log; then \
	    cat $(LOGS)/check_views_bad_model.log; echo "check-views failed for another reason"; exit 1; \
	 else grep "^largest\|^MODEL DIFFERS\|^FAIL" $(LOGS)/check_views_bad_model.log | cut -c1-160; fi

# ------------------------------------------------------------------------------
# Integration notes
# ------------------------------------------------------------------------------
# The pin tables of doc/integration.rst come from the final database. RUN
# names the run that made it, for the tables' titles.
.PHONY: integration-pins

integration-pins:
	@test -n "$(RUN)" || { echo "integration-pins: give RUN, the name of the run that made $(BUILD)/6_final.odb"; exit 1; }
	PIN_TABLE_RUN=$(RUN) PIN_TABLE_FILE=doc/integration_pins.rst $(OPENROAD) flow/scripts/write_pin_table.tcl \
	    > $(LOGS)/integration_pins.log 2>&1 || { cat $(LOGS)/integration_pins.log; exit 1; }
	@tail -1 $(LOGS)/integration_pins.log

# ==============================================================================
# Checks
# ==============================================================================
CHECK_FLOORPLAN = $(OPENROAD) flow/scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/3_place.odb
	$(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan.log 2>&1 || { cat $(LOGS)/check_floorplan.log; exit 1; }
	@cat $(LOGS)/check_floorplan.log
	@echo "check-floorplan: a pin order with two pins swapped must fail"
	@if CHECK_PINS_ORDER=tests/cases/pins_swapped.order $(CHECK_FLOORPLAN) \
	        > $(LOGS)/check_floorplan_swapped.log 2>&1; then \
	    echo "check-floorplan passed a swapped pin order"; exit 1; \
	 else grep "FAIL" $(LOGS)/check_floorplan_swapped.log; fi
	@echo "check-floorplan: stream pins above the macro columns must fail"
	@if CHECK_PINS_ORDER=tests/cases/pins_over_columns.order $(CHECK_FLOORPLAN) \
	        > $(LOGS)/check_floorplan_columns.log 2>&1; then \
	    echo "check-floorplan passed pins above the macro columns"; exit 1; \
	 else grep "FAIL north span" $(LOGS)/check_floorplan_columns.log; fi
	@echo "check-floorplan: settings with another outline must fail"
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_outline.mk $(CHECK_FLOORPLAN) \
	        > $(LOGS)/check_floorplan_outline.log 2>&1; then \
	    echo "check-floorplan passed another outline in the settings"; exit 1; \
	 else grep "FAIL setting" $(LOGS)/check_floorplan_outline.log; fi
	@echo "check-floorplan: a database with its die one site wider must fail"
	@CHECK_ODB=$(BUILD)/3_place.odb MOVED_ODB=$(LOGS)/outline_moved.odb \
	    $(OPENROAD) flow/scripts/move_outline.tcl > $(LOGS)/outline_moved.log 2>&1 || { cat $(LOGS)/outline_moved.log; exit 1; }
	@if CHECK_ODB=$(LOGS)/outline_moved.odb $(CHECK_FLOORPLAN) \
	        > $(LOGS)/check_floorplan_moved.log 2>&1; then \
	    echo "check-floorplan passed a moved die"; exit 1; \
	 else grep "FAIL frozen die" $(LOGS)/check_floorplan_moved.log; fi

ci-flow: synth place check-floorplan

clean-flow:
	rm -rf $(BUILD) build/orfs

FORCE:

# ==============================================================================
# Continuous integration
# ==============================================================================
SIGNOFF   = signoff run signoff/pts.toml -j $(NUM_CORES)
CASES_TMP = build/cases

.PHONY: ci ci-function ci-model ci-early ci-checks

ci: ci-model ci-function ci-flow ci-early ci-checks

# model self-checks, and the committed cases equal the generator's output
ci-model:
	python3 model/test_model.py
	rm -rf $(CASES_TMP)
	python3 model/gen_cases.py --depth $(PEAK_DEPTH) --out $(CASES_TMP) > /dev/null
	diff -r -q $(CASES_TMP) tests/cases --exclude='*.order' --exclude='*.mk' --exclude='bad_*'

# lock, design, bench, coverage and mutants on the RTL, and the bench's
# peak-list writes against the model
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) check-peak-lists

# constraints and taps on the placed database
ci-early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb

# four-state reset simulation on the RTL, and the claim-loop proof on the
# placed database
ci-checks: $(BUILD)/3_place.odb
	$(MAKE) check-reset-x
	$(MAKE) check-claim-loop CLAIM_LOOP_ODB=$(BUILD)/3_place.odb

include tests/checks.mk

# ==============================================================================
# Sign-off
# ==============================================================================
# The whole run, every group, mode and corner, on the routed block. The
# project's own checks are the make targets of tests/checks.mk listed one by
# one in OWN_CHECKS, so that every one runs even when an earlier one fails,
# and the hand-off views follow from sign-off's extraction.
OWN_CHECKS   ?= check-floorplan check-reset-x check-reset-x-netlist check-scan-shift check-claim-loop \
                check-current-density check-peak-lists check-clock-tree
SIGNOFF_ARGS ?=

# The own checks read the routed netlist, and the claim-loop and clock tree
# reports read sign-off's extraction of each corner, which the run above
# leaves in its parasitics folder.
SIGNOFF_NETLISTS   = SCAN_NETLIST=$(BUILD)/6_final.v RESET_X_NETLIST=$(BUILD)/6_final.v \
                     CLAIM_LOOP_SPEF=$(SIGNOFF_PARASITICS)/CORNER.spef \
                     CLOCK_TREE_SPEF=$(SIGNOFF_PARASITICS)/CORNER.spef

.PHONY: signoff

signoff: $(BUILD)/6_final.gds
	@status=0; \
	$(SIGNOFF) --out build/signoff/pts $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check $(SIGNOFF_NETLISTS) || status=1; \
	done; \
	$(MAKE) views VIEW_INPUTS= || status=1; \
	exit $$status

# ==============================================================================
# Clock-net layer RC
# ==============================================================================
# flow/clock_rc.tcl from a routed run: the detailed-route lengths of its clock
# nets by layer, fitted to the nominal extraction of the ECO stage's last
# round. FIT_RC_RUN names the run in the file's header.
FIT_RC_ODB     ?= $(BUILD)/5_4_eco.odb
FIT_RC_SPEF    ?= $(lastword $(sort $(wildcard $(BUILD)/eco/round_[0-9].spef)))
FIT_RC_LENGTHS  = $(BUILD)/reports/clock_wire_lengths.txt
FIT_RC_RUN     ?= unnamed

.PHONY: fit-clock-rc
fit-clock-rc:
	@test -n "$(FIT_RC_SPEF)" || { echo "fit-clock-rc: no ECO extraction in $(BUILD)/eco"; exit 1; }
	@mkdir -p $(dir $(FIT_RC_LENGTHS))
	FIT_RC_ODB=$(FIT_RC_ODB) FIT_RC_LENGTHS=$(FIT_RC_LENGTHS) $(OPENROAD) flow/scripts/clock_wire_lengths.tcl
	python3 flow/scripts/fit_clock_rc.py $(FIT_RC_LENGTHS) $(FIT_RC_SPEF) "$(FIT_RC_RUN)" flow/clock_rc.tcl

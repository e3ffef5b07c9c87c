# ----------------------------------------------------------------------
# flow.mk
# Make targets of the dtu_slice partition
# ----------------------------------------------------------------------
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/stage.mk
include $(PROJECT_ROOT)/flow/common/synth.mk

# ======================================================================
# Settings
# ======================================================================
SLICE_TAPS          ?= 3
SLICE_FLOW          := $(PROJECT_ROOT)/flow/dtu_slice
SLICE_DIR           ?= $(PROJECT_ROOT)/build/dtu_slice
SLICE_WORK          ?= $(PROJECT_ROOT)/build/flow_slice
SLICE_STAMPS        := $(SLICE_DIR)/stamps
SLICE_PLATFORM      := $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# Core size from the implementation notes, Section 2
SLICE_CORE_WIDTH    ?= 3063.36
SLICE_CORE_HEIGHT   ?= 468.72
SLICE_PLACE_DENSITY ?= 0.60
SLICE_ROUTE_THREADS ?= 8

# SLICE_RTL replaces the RTL list of config.mk when it is given.
SLICE_RTL_FILES = $(or $(SLICE_RTL),$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/slice/*.sv))
SLICE_SYNTH_VARS = TAPS=$(SLICE_TAPS) $(if $(SLICE_RTL),SLICE_RTL='$(SLICE_RTL)')

slice_env = FLOW_COMMON=$(PROJECT_ROOT)/flow/common SLICE_FLOW=$(SLICE_FLOW) \
    PLATFORM_DIR=$(SLICE_PLATFORM) LEVEL_DIR=$(SLICE_DIR) \
    LEVEL_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist \
    LEVEL_SDC=$(PROJECT_ROOT)/constraints/dtu_slice/func.sdc \
    SLICE_CORE_WIDTH=$(SLICE_CORE_WIDTH) SLICE_CORE_HEIGHT=$(SLICE_CORE_HEIGHT) \
    SLICE_PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
    TMPDIR=/tmp QT_QPA_PLATFORM=offscreen

# $(call slice_openroad,SCRIPT,LOG[,VARIABLES])
slice_openroad = cd $(SLICE_DIR) && $(slice_env) $(3) openroad -no_init -no_splash -threads 4 -exit \
    $(SLICE_FLOW)/$(1) > $(SLICE_DIR)/logs/$(2).log 2>&1 || { tail -30 $(SLICE_DIR)/logs/$(2).log; exit 1; }

# ======================================================================
# Stage keys
# ======================================================================
SLICE_COMMON_TCL = $(wildcard $(PROJECT_ROOT)/flow/common/*.tcl)
SLICE_KEY_SYNTH = $(call content_key,$(SLICE_RTL_FILES) $(SLICE_FLOW)/config.mk \
    $(PROJECT_ROOT)/flow/common/synth.mk $(PROJECT_ROOT)/constraints/dtu_slice/func.sdc \
    $(PROJECT_ROOT)/scripts/make_platform.sh,taps $(SLICE_TAPS))
SLICE_KEY_FLOORPLAN = $(call content_key,$(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pins.tcl \
    $(SLICE_COMMON_TCL),$(SLICE_KEY_SYNTH) $(SLICE_CORE_WIDTH) $(SLICE_CORE_HEIGHT))
SLICE_KEY_PDN = $(call content_key,$(SLICE_FLOW)/pdn.tcl,$(SLICE_KEY_FLOORPLAN))
SLICE_KEY_PLACE = $(call content_key,$(SLICE_FLOW)/place.tcl \
    $(PROJECT_ROOT)/constraints/dtu_slice/func.sdc,$(SLICE_KEY_PDN) $(SLICE_PLACE_DENSITY))
SLICE_KEY_ABSTRACT = $(call content_key,$(SLICE_FLOW)/abstract.tcl,$(SLICE_KEY_PLACE))
SLICE_KEY_CTS = $(call content_key,$(SLICE_FLOW)/cts.tcl,$(SLICE_KEY_PLACE))
SLICE_KEY_GRT = $(call content_key,$(SLICE_FLOW)/grt.tcl,$(SLICE_KEY_CTS))
SLICE_KEY_ROUTE = $(call content_key,$(SLICE_FLOW)/route.tcl,$(SLICE_KEY_GRT) $(SLICE_ROUTE_THREADS))
SLICE_KEY_ECO = $(call content_key,$(SLICE_FLOW)/eco.tcl,$(SLICE_KEY_ROUTE))
SLICE_KEY_HOLD = $(call content_key,$(SLICE_FLOW)/eco.tcl,$(SLICE_KEY_ECO) hold)
SLICE_KEY_FINISH = $(call content_key,$(SLICE_FLOW)/finish.tcl $(FLOW_HOME)/util/def2stream.py, \
    $(SLICE_KEY_HOLD),$(SLICE_PLATFORM)/sg13g2.lyt)
SLICE_KEY_VIEWS = $(call content_key,$(SLICE_FLOW)/finish.tcl,$(SLICE_KEY_FINISH) views)

SLICE_STAMP_SYNTH     = $(SLICE_STAMPS)/1_synth.$(call short_key,$(SLICE_KEY_SYNTH))
SLICE_STAMP_FLOORPLAN = $(SLICE_STAMPS)/2_floorplan.$(call short_key,$(SLICE_KEY_FLOORPLAN))
SLICE_STAMP_PDN       = $(SLICE_STAMPS)/3_pdn.$(call short_key,$(SLICE_KEY_PDN))
SLICE_STAMP_PLACE     = $(SLICE_STAMPS)/4_place.$(call short_key,$(SLICE_KEY_PLACE))
SLICE_STAMP_ABSTRACT  = $(SLICE_STAMPS)/5_abstract.$(call short_key,$(SLICE_KEY_ABSTRACT))
SLICE_STAMP_CTS       = $(SLICE_STAMPS)/5_1_cts.$(call short_key,$(SLICE_KEY_CTS))
SLICE_STAMP_GRT       = $(SLICE_STAMPS)/5_2_grt.$(call short_key,$(SLICE_KEY_GRT))
SLICE_STAMP_ROUTE     = $(SLICE_STAMPS)/5_3_route.$(call short_key,$(SLICE_KEY_ROUTE))
SLICE_STAMP_ECO       = $(SLICE_STAMPS)/5_4_eco.$(call short_key,$(SLICE_KEY_ECO))
SLICE_STAMP_HOLD      = $(SLICE_STAMPS)/5_5_hold.$(call short_key,$(SLICE_KEY_HOLD))
SLICE_STAMP_FINISH    = $(SLICE_STAMPS)/6_final.$(call short_key,$(SLICE_KEY_FINISH))
SLICE_STAMP_VIEWS     = $(SLICE_STAMPS)/7_views.$(call short_key,$(SLICE_KEY_VIEWS))
SLICE_BACK_END        = 5_1_cts 5_2_grt 5_3_route 5_4_eco 5_5_hold 6_final 7_views

# A stage drops its own stamps and those after it before it runs, so an
# old stamp never vouches for a database that a later run overwrote.
slice_clear = mkdir -p $(SLICE_STAMPS) $(SLICE_DIR)/logs && \
    for stage in $(1); do rm -f $(SLICE_STAMPS)/$$stage.*; done

.PHONY: slice-platform slice-synth slice-floorplan slice-pdn slice-place \
        slice-abstract slice-check slice-taps-sweep slice-image
slice-platform:
	$(PROJECT_ROOT)/scripts/make_platform.sh $(SLICE_PLATFORM)

# ======================================================================
# Synthesis
# ======================================================================
SLICE_ORFS_RESULTS = $(SLICE_WORK)/orfs/results/ihp-sg13g2/dtu_slice/taps$(SLICE_TAPS)

slice-synth: $(SLICE_STAMP_SYNTH)
$(SLICE_STAMP_SYNTH):
	$(call slice_clear,1_synth 2_floorplan 3_pdn 4_place 5_abstract $(SLICE_BACK_END))
	$(PROJECT_ROOT)/scripts/make_platform.sh $(SLICE_PLATFORM)
	$(call orfs_synth,$(SLICE_FLOW)/config.mk,$(SLICE_WORK)/orfs,taps$(SLICE_TAPS),$(SLICE_SYNTH_VARS))
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $(SLICE_DIR)/1_synth.odb
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE_DIR)/1_synth.v
	touch $@

# Cell counts for every filter length the RTL allows
slice-taps-sweep:
	mkdir -p $(SLICE_WORK)/sweep
	for taps in 3 4 5 6; do \
	    $(MAKE) --no-print-directory -f $(SLICE_FLOW)/flow.mk slice-synth-variant SLICE_TAPS=$$taps || exit 1; \
	done

.PHONY: slice-synth-variant
slice-synth-variant:
	$(PROJECT_ROOT)/scripts/make_platform.sh $(SLICE_PLATFORM)
	$(call orfs_synth,$(SLICE_FLOW)/config.mk,$(SLICE_WORK)/orfs,taps$(SLICE_TAPS),$(SLICE_SYNTH_VARS))
	cd $(SLICE_WORK)/sweep && $(slice_env) SYNTH_ODB=$(SLICE_ORFS_RESULTS)/1_synth.odb \
	    openroad -no_init -no_splash -threads 4 -exit $(PROJECT_ROOT)/flow/common/count.tcl \
	    > $(SLICE_WORK)/sweep/taps$(SLICE_TAPS).log 2>&1
	grep -A12 "^synthesized" $(SLICE_WORK)/sweep/taps$(SLICE_TAPS).log

# ======================================================================
# Physical stages
# ======================================================================
slice-floorplan: $(SLICE_STAMP_FLOORPLAN)
$(SLICE_STAMP_FLOORPLAN): $(SLICE_STAMP_SYNTH)
	$(call slice_clear,2_floorplan 3_pdn 4_place 5_abstract $(SLICE_BACK_END))
	$(call slice_openroad,floorplan.tcl,2_floorplan)
	touch $@

slice-pdn: $(SLICE_STAMP_PDN)
$(SLICE_STAMP_PDN): $(SLICE_STAMP_FLOORPLAN)
	$(call slice_clear,3_pdn 4_place 5_abstract $(SLICE_BACK_END))
	$(call slice_openroad,pdn.tcl,3_pdn)
	touch $@

# Placement and clock tree each mirror cells in a second session, on the
# database as read, so that the result repeats from one checkout to the next.
slice-place: $(SLICE_STAMP_PLACE)
$(SLICE_STAMP_PLACE): $(SLICE_STAMP_PDN)
	$(call slice_clear,4_place 5_abstract $(SLICE_BACK_END))
	$(call slice_openroad,place.tcl,4_place)
	$(call slice_openroad,place.tcl,4_place_mirror,PLACE_STEP=mirror)
	touch $@

# ======================================================================
# Abstract for the top
# ======================================================================
# One session a corner, so each view keeps its own clock to output.
slice-abstract: $(SLICE_STAMP_ABSTRACT)
$(SLICE_STAMP_ABSTRACT): $(SLICE_STAMP_PLACE)
	$(call slice_clear,5_abstract 7_views)
	cd $(SLICE_DIR) && for corner in slow typ fast; do \
	    $(slice_env) ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=4_place \
	    openroad -no_init -no_splash -threads 4 -exit $(SLICE_FLOW)/abstract.tcl \
	    > $(SLICE_DIR)/logs/5_abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/5_abstract_$$corner.log; exit 1; }; \
	done
	touch $@

# ======================================================================
# Checks and pictures
# ======================================================================
slice-check: $(SLICE_STAMP_PLACE)
	cd $(SLICE_DIR) && $(slice_env) python3 $(PROJECT_ROOT)/scripts/check_floorplan.py \
	    --level dtu_slice --odb $(SLICE_DIR)/4_place.odb

slice-image: $(SLICE_STAMP_PLACE)
	cd $(SLICE_DIR) && $(slice_env) IMAGE_SOURCE=4_place \
	    openroad -no_init -no_splash -gui -exit $(PROJECT_ROOT)/flow/common/image.tcl \
	    > $(SLICE_DIR)/logs/image.log 2>&1

# ======================================================================
# Clock tree, routing and finishing
# ======================================================================
.PHONY: slice-cts slice-grt slice-route slice-eco slice-hold slice-finish slice-views slice-final \
        slice-final-check slice-image-final

slice-cts: $(SLICE_STAMP_CTS)
$(SLICE_STAMP_CTS): $(SLICE_STAMP_PLACE)
	$(call slice_clear,$(SLICE_BACK_END))
	$(call slice_openroad,cts.tcl,5_1_cts)
	$(call slice_openroad,cts.tcl,5_1_cts_mirror,CTS_STEP=mirror)
	touch $@

# Global routing fails on overflow or on timing too far from closure, so
# detailed routing starts only from a database worth routing.
slice-grt: $(SLICE_STAMP_GRT)
$(SLICE_STAMP_GRT): $(SLICE_STAMP_CTS)
	$(call slice_clear,5_2_grt 5_3_route 5_4_eco 5_5_hold 6_final 7_views)
	$(call slice_openroad,grt.tcl,5_2_grt)
	touch $@

slice-route: $(SLICE_STAMP_ROUTE)
$(SLICE_STAMP_ROUTE): $(SLICE_STAMP_GRT)
	$(call slice_clear,5_3_route 5_4_eco 5_5_hold 6_final 7_views)
	$(call slice_openroad,route.tcl,5_3_route,ROUTE_THREADS=$(SLICE_ROUTE_THREADS))
	touch $@

# Hold repair on the extracted layout, extraction in a session of its own
slice-eco: $(SLICE_STAMP_ECO)
$(SLICE_STAMP_ECO): $(SLICE_STAMP_ROUTE)
	$(call slice_clear,5_4_eco 5_5_hold 6_final 7_views)
	$(call slice_openroad,eco.tcl,5_4_eco_extract,ECO_STEP=extract)
	$(call slice_openroad,eco.tcl,5_4_eco,ROUTE_THREADS=$(SLICE_ROUTE_THREADS))
	touch $@

# Hold again on the extraction of the balanced layout
slice-hold: $(SLICE_STAMP_HOLD)
$(SLICE_STAMP_HOLD): $(SLICE_STAMP_ECO)
	$(call slice_clear,5_5_hold 6_final 7_views)
	$(call slice_openroad,eco.tcl,5_5_hold_extract,ECO_STEP=extract ECO_SOURCE=5_4_eco ECO_TARGET=5_5_hold)
	$(call slice_openroad,eco.tcl,5_5_hold,ECO_SOURCE=5_4_eco ECO_TARGET=5_5_hold ECO_BALANCE=0 \
	    ROUTE_THREADS=$(SLICE_ROUTE_THREADS))
	touch $@

# Final database, parasitics and timing, then the GDS streamed by KLayout
# with the LEF paths of its technology counted from the DEF's folder.
SLICE_GDS_FILES = $(SLICE_PLATFORM)/gds/sg13g2_stdcell.gds \
                  $(SLICE_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
SLICE_LEF_FILES = $(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(SLICE_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SLICE_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

slice-finish: $(SLICE_STAMP_FINISH)
$(SLICE_STAMP_FINISH): $(SLICE_STAMP_HOLD)
	$(call slice_clear,6_final 7_views)
	$(call slice_openroad,finish.tcl,6_final)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/sg13g2.lyt \
	    --output $(SLICE_DIR)/klayout.lyt --lef-files $(SLICE_LEF_FILES) \
	    --reference-dir $(SLICE_DIR) --map-files $(SLICE_PLATFORM)/sg13g2.map
	cd $(SLICE_DIR) && GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' klayout -zz -rd design_name=dtu_slice \
	    -rd in_def=$(SLICE_DIR)/6_final.def -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(SLICE_DIR)/6_final.gds -rd tech_file=$(SLICE_DIR)/klayout.lyt \
	    -rd layer_map=$(SLICE_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	    > $(SLICE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/6_gds.log; exit 1; }
	touch $@

# One session a corner, so each view keeps its own clock to output.
slice-views: $(SLICE_STAMP_VIEWS)
$(SLICE_STAMP_VIEWS): $(SLICE_STAMP_FINISH)
	$(call slice_clear,5_abstract 7_views)
	for corner in slow typ fast; do \
	    $(call slice_openroad,finish.tcl,7_views_$$corner,VIEW_CORNER=$$corner) || exit 1; \
	done
	touch $@

# The whole slice from synthesis to its views and final checks
slice-final: slice-views slice-final-check

slice-final-check: $(SLICE_STAMP_FINISH)
	cd $(SLICE_DIR) && $(slice_env) python3 $(PROJECT_ROOT)/scripts/check_floorplan.py \
	    --level dtu_slice --odb $(SLICE_DIR)/6_final.odb

slice-image-final: $(SLICE_STAMP_FINISH)
	cd $(SLICE_DIR) && $(slice_env) LEVEL_DIR=$(SLICE_DIR) IMAGE_SOURCE=6_final IMAGE_ROUTES=1 \
	    IMAGE_POWER=0 IMAGE_FILE=$(SLICE_DIR)/6_final.png IMAGE_RESOLUTION=2.0 \
	    openroad -no_init -no_splash -gui -exit $(PROJECT_ROOT)/flow/dtu_top/image.tcl \
	    > $(SLICE_DIR)/logs/image_final.log 2>&1

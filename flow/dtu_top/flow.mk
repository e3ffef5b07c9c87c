# ----------------------------------------------------------------------
# flow.mk
# Make targets of the dtu_top level
# ----------------------------------------------------------------------
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SHELL        := /bin/bash
include $(PROJECT_ROOT)/flow/common/stage.mk
include $(PROJECT_ROOT)/flow/common/synth.mk

# ======================================================================
# Settings
# ======================================================================
TOP_FLOW     := $(PROJECT_ROOT)/flow/dtu_top
TOP_DIR      := $(PROJECT_ROOT)/build/dtu_top
TOP_WORK     := $(PROJECT_ROOT)/build/flow_top
TOP_STAMPS   := $(TOP_DIR)/stamps
TOP_PLATFORM := $(PROJECT_ROOT)/build/platform/ihp-sg13g2
TOP_SDC      := $(PROJECT_ROOT)/constraints/dtu_top/func.sdc

# Slice abstract from the slice flow
SLICE_LEF      ?= $(PROJECT_ROOT)/build/dtu_slice/dtu_slice.lef
SLICE_SLOW_LIB ?= $(PROJECT_ROOT)/build/dtu_slice/dtu_slice_slow.lib
SLICE_FAST_LIB ?= $(PROJECT_ROOT)/build/dtu_slice/dtu_slice_fast.lib
SLICE_NETLIST  ?= $(PROJECT_ROOT)/build/dtu_slice/6_final.v
SLICE_SPEF_SLOW ?= $(PROJECT_ROOT)/build/dtu_slice/6_final_slow.spef
SLICE_VIEWS     = $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)

TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*_pkg.sv) \
                  $(wildcard $(PROJECT_ROOT)/rtl/top/*_pkg.sv)) \
           $(sort $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                                        $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)))

# Floorplan figures, derived in the implementation notes
TOP_CHANNEL       ?= 20.0
TOP_WEST_STRIP    ?= 30.24
TOP_COLUMN_WIDTH  ?= 840.0
TOP_PLACE_DENSITY ?= 0.60
TOP_BANK_CHANNEL_STRAPS ?= 3
# Longest scan chain
TOP_CHAIN_LIMIT   ?= 512
# Detailed route threads
TOP_ROUTE_THREADS ?= 8

top_env = FLOW_COMMON=$(PROJECT_ROOT)/flow/common TOP_FLOW=$(TOP_FLOW) \
    PLATFORM_DIR=$(TOP_PLATFORM) LEVEL_DIR=$(TOP_DIR) \
    LEVEL_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist \
    LEVEL_BLOCK_LIBS_SLOW=$(SLICE_SLOW_LIB) LEVEL_BLOCK_LIBS_FAST=$(SLICE_FAST_LIB) \
    LEVEL_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
    TOP_CHANNEL=$(TOP_CHANNEL) TOP_WEST_STRIP=$(TOP_WEST_STRIP) \
    TOP_COLUMN_WIDTH=$(TOP_COLUMN_WIDTH) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_CHAIN_LIMIT=$(TOP_CHAIN_LIMIT) \
    TOP_BANK_CHANNEL_STRAPS=$(TOP_BANK_CHANNEL_STRAPS) \
    TMPDIR=/tmp QT_QPA_PLATFORM=offscreen

# $(call top_openroad,SCRIPT,LOG)
top_openroad = $(call top_openroad_threads,$(1),$(2),4)

# $(call top_openroad_threads,SCRIPT,LOG,THREADS)
top_openroad_threads = cd $(TOP_DIR) && $(top_env) TOP_ROUTE_THREADS=$(3) \
    openroad -no_init -no_splash -threads $(3) -exit \
    $(TOP_FLOW)/$(1) 2>&1 | tee $(TOP_DIR)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0

# ======================================================================
# Stage keys
# ======================================================================
TOP_COMMON_TCL = $(wildcard $(PROJECT_ROOT)/flow/common/*.tcl)
TOP_KEY_SYNTH = $(call content_key,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC) \
    $(PROJECT_ROOT)/flow/common/synth.mk $(PROJECT_ROOT)/scripts/make_platform.sh,$(TOP_RTL),$(SLICE_VIEWS))
TOP_KEY_FLOORPLAN = $(call content_key,$(TOP_FLOW)/floorplan.tcl $(TOP_COMMON_TCL), \
    $(TOP_KEY_SYNTH) $(TOP_CHANNEL) $(TOP_WEST_STRIP) $(TOP_COLUMN_WIDTH) $(TOP_BANK_CHANNEL_STRAPS))
TOP_KEY_PINS = $(call content_key,$(TOP_FLOW)/pins.tcl,$(TOP_KEY_FLOORPLAN))
TOP_KEY_PDN = $(call content_key,$(TOP_FLOW)/pdn.tcl,$(TOP_KEY_PINS))
TOP_KEY_PLACE = $(call content_key,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/test_ports.tcl \
    $(TOP_FLOW)/repair.tcl $(TOP_SDC), \
    $(TOP_KEY_PDN) $(TOP_PLACE_DENSITY) $(TOP_CHAIN_LIMIT))
TOP_KEY_CTS = $(call content_key,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/summary.tcl,$(TOP_KEY_PLACE))
TOP_KEY_GRT = $(call content_key,$(TOP_FLOW)/grt.tcl,$(TOP_KEY_CTS))
TOP_KEY_ROUTE = $(call content_key,$(TOP_FLOW)/route.tcl,$(TOP_KEY_GRT) $(TOP_ROUTE_THREADS))
TOP_KEY_ECO = $(call content_key,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/test_ports.tcl $(TOP_FLOW)/flat_clock.tcl, \
    $(TOP_KEY_ROUTE),$(SLICE_NETLIST) $(SLICE_SPEF_SLOW))
TOP_KEY_FIX = $(call content_key,$(TOP_FLOW)/fix.tcl,$(TOP_KEY_ECO))
TOP_KEY_FINAL = $(call content_key,$(TOP_FLOW)/finish.tcl,$(TOP_KEY_FIX))
TOP_KEY_GDS = $(call content_key,$(FLOW_HOME)/util/def2stream.py,$(TOP_KEY_FINAL), \
    $(SLICE_GDS) $(TOP_PLATFORM)/sg13g2.lyt)

TOP_STAMP_SYNTH     = $(TOP_STAMPS)/1_synth.$(call short_key,$(TOP_KEY_SYNTH))
TOP_STAMP_FLOORPLAN = $(TOP_STAMPS)/2_floorplan.$(call short_key,$(TOP_KEY_FLOORPLAN))
TOP_STAMP_PINS      = $(TOP_STAMPS)/3_pins.$(call short_key,$(TOP_KEY_PINS))
TOP_STAMP_PDN       = $(TOP_STAMPS)/4_pdn.$(call short_key,$(TOP_KEY_PDN))
TOP_STAMP_PLACE     = $(TOP_STAMPS)/5_place.$(call short_key,$(TOP_KEY_PLACE))
TOP_STAMP_CTS       = $(TOP_STAMPS)/6_cts.$(call short_key,$(TOP_KEY_CTS))
TOP_STAMP_GRT       = $(TOP_STAMPS)/7_grt.$(call short_key,$(TOP_KEY_GRT))
TOP_STAMP_ROUTE     = $(TOP_STAMPS)/8_route.$(call short_key,$(TOP_KEY_ROUTE))
TOP_STAMP_ECO       = $(TOP_STAMPS)/8_1_eco.$(call short_key,$(TOP_KEY_ECO))
TOP_STAMP_FIX       = $(TOP_STAMPS)/8_2_fix.$(call short_key,$(TOP_KEY_FIX))
TOP_STAMP_FINAL     = $(TOP_STAMPS)/9_final.$(call short_key,$(TOP_KEY_FINAL))
TOP_STAMP_GDS       = $(TOP_STAMPS)/9_gds.$(call short_key,$(TOP_KEY_GDS))

# A stage drops its own stamps and those after it before it runs, so an
# old stamp never vouches for a database that a later run overwrote.
top_clear = mkdir -p $(TOP_STAMPS) $(TOP_DIR)/logs && \
    for stage in $(1); do rm -f $(TOP_STAMPS)/$$stage.*; done
TOP_ROUTE_STAGES = 6_cts 7_grt 8_route 8_1_eco 8_2_fix 9_final 9_gds
TOP_LATER_STAGES = 2_floorplan 3_pins 4_pdn 5_place $(TOP_ROUTE_STAGES)

.PHONY: top-synth top-floorplan top-pins top-pdn top-place top-cts top-grt top-route top-eco top-fix top-final \
        top-gds top-gates top-retime top-check top-digest top-final-check top-antenna top-image top-image-final

# ======================================================================
# Synthesis
# ======================================================================
TOP_ORFS_RESULTS = $(TOP_WORK)/orfs/results/ihp-sg13g2/dtu_top/base

top-synth: $(TOP_STAMP_SYNTH)
$(TOP_STAMP_SYNTH):
	$(call top_clear,1_synth $(TOP_LATER_STAGES))
	$(PROJECT_ROOT)/scripts/make_platform.sh $(TOP_PLATFORM)
	$(call orfs_synth,$(TOP_FLOW)/config.mk,$(TOP_WORK)/orfs,base, \
	    TOP_RTL="$(TOP_RTL)" SLICE_LEF=$(SLICE_LEF) \
	    SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB))
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP_DIR)/1_synth.odb
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	touch $@

# ======================================================================
# Physical stages
# ======================================================================
top-floorplan: $(TOP_STAMP_PINS)
$(TOP_STAMP_FLOORPLAN): $(TOP_STAMP_SYNTH)
	$(call top_clear,2_floorplan 3_pins 4_pdn 5_place $(TOP_ROUTE_STAGES))
	$(call top_openroad,floorplan.tcl,2_floorplan)
	touch $@

top-pins: $(TOP_STAMP_PINS)
$(TOP_STAMP_PINS): $(TOP_STAMP_FLOORPLAN)
	$(call top_clear,3_pins 4_pdn 5_place $(TOP_ROUTE_STAGES))
	$(call top_openroad,pins.tcl,3_pins)
	touch $@

top-pdn: $(TOP_STAMP_PDN)
$(TOP_STAMP_PDN): $(TOP_STAMP_PINS)
	$(call top_clear,4_pdn 5_place $(TOP_ROUTE_STAGES))
	$(call top_openroad,pdn.tcl,4_pdn)
	touch $@

# Placement and clock tree each mirror cells in a second session, on the
# database as read, so that the result repeats from one checkout to the next.
top-place: $(TOP_STAMP_PLACE)
$(TOP_STAMP_PLACE): $(TOP_STAMP_PDN)
	$(call top_clear,5_place $(TOP_ROUTE_STAGES))
	$(call top_openroad,place.tcl,5_place)
	cd $(TOP_DIR) && $(top_env) PLACE_STEP=mirror openroad -no_init -no_splash -threads 4 -exit \
	    $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_DIR)/logs/5_place_mirror.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

top-cts: $(TOP_STAMP_CTS)
$(TOP_STAMP_CTS): $(TOP_STAMP_PLACE)
	$(call top_clear,6_cts 7_grt 8_route 8_1_eco 8_2_fix 9_final 9_gds)
	$(call top_openroad,cts.tcl,6_cts)
	cd $(TOP_DIR) && $(top_env) CTS_STEP=mirror openroad -no_init -no_splash -threads 4 -exit \
	    $(TOP_FLOW)/cts.tcl 2>&1 | tee $(TOP_DIR)/logs/6_cts_mirror.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

top-grt: $(TOP_STAMP_GRT)
$(TOP_STAMP_GRT): $(TOP_STAMP_CTS)
	$(call top_clear,7_grt 8_route 8_1_eco 8_2_fix 9_final 9_gds)
	$(call top_openroad,grt.tcl,7_grt)
	touch $@

# The router gets its own thread count, so that its runs repeat exactly.
top-route: $(TOP_STAMP_ROUTE)
$(TOP_STAMP_ROUTE): $(TOP_STAMP_GRT)
	$(call top_clear,8_route 8_1_eco 8_2_fix 9_final 9_gds)
	$(call top_openroad_threads,route.tcl,8_route,$(TOP_ROUTE_THREADS))
	touch $@

# Hold repair on the extracted layout, extraction in a session of its own
top-eco: $(TOP_STAMP_ECO)
$(TOP_STAMP_ECO): $(TOP_STAMP_ROUTE)
	$(call top_clear,8_1_eco 8_2_fix 9_final 9_gds)
	cd $(TOP_DIR) && $(top_env) ECO_STEP=extract openroad -no_init -no_splash -threads 4 -exit \
	    $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_DIR)/logs/8_1_eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	cd $(TOP_DIR) && $(top_env) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF_SLOW=$(SLICE_SPEF_SLOW) \
	    sta -no_init -exit $(TOP_FLOW)/flat_clock.tcl 2>&1 | tee $(TOP_DIR)/logs/8_1_eco_flat.log; \
	    test $${PIPESTATUS[0]} -eq 0
	$(call top_openroad_threads,eco.tcl,8_1_eco,$(TOP_ROUTE_THREADS))
	touch $@

# Setup and hold again on the extraction of the balanced layout
top-fix: $(TOP_STAMP_FIX)
$(TOP_STAMP_FIX): $(TOP_STAMP_ECO)
	$(call top_clear,8_2_fix 9_final 9_gds)
	cd $(TOP_DIR) && $(top_env) FIX_STEP=extract openroad -no_init -no_splash -threads 4 -exit \
	    $(TOP_FLOW)/fix.tcl 2>&1 | tee $(TOP_DIR)/logs/8_2_fix_extract.log; test $${PIPESTATUS[0]} -eq 0
	$(call top_openroad_threads,fix.tcl,8_2_fix,$(TOP_ROUTE_THREADS))
	touch $@

top-final: $(TOP_STAMP_FINAL)
$(TOP_STAMP_FINAL): $(TOP_STAMP_FIX)
	$(call top_clear,9_final 9_gds)
	cd $(TOP_DIR) && $(top_env) FINAL_SOURCE=8_2_fix openroad -no_init -no_splash -threads 4 -exit \
	    $(TOP_FLOW)/finish.tcl 2>&1 | tee $(TOP_DIR)/logs/9_final.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# ======================================================================
# Stream out
# ======================================================================
# The slice GDS comes from the slice's own run. Until it exists the
# slice cells stay empty, and the top GDS is incomplete.
SLICE_GDS      ?= $(PROJECT_ROOT)/build/dtu_slice/6_final.gds
TOP_GDS_FILES   = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds \
                  $(TOP_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(wildcard $(SLICE_GDS))
# The SRAM LEF names bit-cell views that its GDS does not hold.
TOP_GDS_EMPTY   = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$(if $(wildcard $(SLICE_GDS)),,|dtu_slice)
TOP_LEF_FILES   = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SLICE_LEF)

top-gds: $(TOP_STAMP_GDS)
$(TOP_STAMP_GDS): $(TOP_STAMP_FINAL)
	$(call top_clear,9_gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	    --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEF_FILES) \
	    --reference-dir $(TOP_DIR) --map-files $(TOP_PLATFORM)/sg13g2.map
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=dtu_top \
	    -rd in_def=$(TOP_DIR)/9_final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(TOP_DIR)/9_final.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
	    -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(TOP_DIR)/logs/9_gds.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# ======================================================================
# Gates and timing with the current slice views
# ======================================================================
# Unconstrained endpoints, unmatched constraints, illegal macros and
# unconnected supplies stop the flow at placement.
top-gates: $(TOP_STAMP_PLACE)
	cd $(TOP_DIR) && $(top_env) GATE_STAGE=5_place \
	    openroad -no_init -no_splash -threads 4 -exit $(PROJECT_ROOT)/flow/common/gates.tcl

# Final timing again from the stored parasitics, with whatever slice
# views are there now. It depends on no stamp, because new slice views
# would otherwise rebuild the whole top first.
top-retime:
	test -f $(TOP_DIR)/9_final.odb
	cd $(TOP_DIR) && $(top_env) FINAL_SOURCE=9_final FINAL_WRITE=0 FINAL_EXTRACT=0 \
	    openroad -no_init -no_splash -threads 4 -exit $(TOP_FLOW)/finish.tcl \
	    2>&1 | tee $(TOP_DIR)/logs/9_retime.log; test $${PIPESTATUS[0]} -eq 0

# ======================================================================
# Checks and pictures
# ======================================================================
top-check: $(TOP_STAMP_PLACE)
	python3 $(PROJECT_ROOT)/scripts/check_top_floorplan.py --def $(TOP_DIR)/5_place.def \
	    --lef $(SLICE_LEF) --lef $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef

# Placement, nets and route guides of the stages that decide the route,
# as text, so that two builds can be compared with layout_compare.py
top-digest:
	mkdir -p $(TOP_DIR)/digest
	for stage in 5_place 6_cts 7_grt; do \
	    DIGEST_ODB=$(TOP_DIR)/$$stage.odb DIGEST_OUT=$(TOP_DIR)/digest/$$stage.digest \
	    openroad -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/layout_digest.tcl || exit 1; \
	done

top-final-check: $(TOP_STAMP_FINAL)
	python3 $(PROJECT_ROOT)/scripts/check_top_floorplan.py --def $(TOP_DIR)/9_final.def \
	    --lef $(SLICE_LEF) --lef $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef

# The kit's antenna deck made strict: a driver that only a higher metal
# joins protects nothing. It can run for over half an hour.
top-antenna: $(TOP_STAMP_GDS)
	python3 $(PROJECT_ROOT)/scripts/strict_antenna.py --gds $(TOP_DIR)/9_final.gds \
	    --top dtu_top --out $(TOP_DIR)/antenna_strict

top-image: $(TOP_STAMP_PLACE)
	cd $(TOP_DIR) && $(top_env) IMAGE_SOURCE=5_place \
	    openroad -no_init -no_splash -gui -exit $(TOP_FLOW)/image.tcl \
	    > $(TOP_DIR)/logs/image.log 2>&1

top-image-final: $(TOP_STAMP_FINAL)
	cd $(TOP_DIR) && $(top_env) IMAGE_SOURCE=9_final IMAGE_ROUTES=1 IMAGE_RESOLUTION=4.0 \
	    openroad -no_init -no_splash -gui -exit $(TOP_FLOW)/image.tcl \
	    > $(TOP_DIR)/logs/image_final.log 2>&1

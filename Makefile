# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Meiktila-DTU
# ----------------------------------------------------------------------
PROJECT_ROOT := $(abspath .)
SHELL        := /bin/bash
export PROJECT_ROOT

include flow/dtu_slice/flow.mk
include flow/dtu_top/flow.mk
include flow/dtu_top/metal_eco.mk

# ======================================================================
# Sources
# ======================================================================
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES  := $(shell python3 scripts/design_files.py rtl)
TB_FILES   := $(shell python3 scripts/design_files.py bench)
SIM_DIR    := build/sim

.PHONY: all lint sim model-test cases ci ci-flow early check signoff help
all: sim

# ======================================================================
# RTL and bench
# ======================================================================
lint:
	verilator --lint-only -Wall -Wno-fatal --timing -DFUNCTIONAL \
	    $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SRAM_MODEL)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    tb/models/*.v $(RTL_FILES) --top-module dtu_top

$(SIM_DIR)/Vdtu_tb: $(RTL_FILES) $(TB_FILES) $(wildcard tb/models/*.v)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --Mdir $(SIM_DIR)/obj --top-module dtu_tb -o ../Vdtu_tb \
	    $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SRAM_MODEL)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    tb/models/*.v $(RTL_FILES) $(TB_FILES) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/Vdtu_tb
	python3 scripts/run_bench.py $(SIM_DIR)/Vdtu_tb

model-test:
	python3 -m pytest -q model

cases:
	python3 scripts/gen_cases.py

# FRAME_COUNT bit 19 needs 2^19 frames, about 79 ms of clk_dsp, which is
# far beyond the sign-off's bench time, so the run stands on its own.
long-frame-count: $(SIM_DIR)/Vdtu_tb
	@status=0; $(SIM_DIR)/Vdtu_tb +test=frame_count +watchdog_us=100000 +period_ns=8.333 \
	    > $(SIM_DIR)/frame_count.log 2>&1 || status=1; \
	grep -E '^(BENCH FAIL|LATENCY)' $(SIM_DIR)/frame_count.log | head -12; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(SIM_DIR)/frame_count.log | tail -1)" = "BENCH PASS" ]; \
	then echo "LONG FRAME COUNT PASS"; else echo "LONG FRAME COUNT FAIL"; exit 1; fi

# Equivalence proofs of surviving mutants (SBY, not run in CI)
formal:
	python3 formal/run_formal.py --out build/formal

.PHONY: long-frame-count formal

# ======================================================================
# Flow gates
# ======================================================================
# Unconstrained endpoints, unmatched constraints, illegal macros and
# unconnected supplies stop the flow.
slice-gates: $(SLICE_STAMP_PLACE)
	cd $(SLICE_DIR) && $(slice_env) GATE_STAGE=4_place \
	    openroad -no_init -no_splash -threads 4 -exit $(PROJECT_ROOT)/flow/common/gates.tcl

# ======================================================================
# Continuous integration
# ======================================================================
# Three lanes run side by side: the sign-off groups that need only the
# sources, once for each level, and the flow lane. The flow lane holds the
# slice flow through placement with its gates and floorplan check, the
# early constraint checks of both levels and the scripts' self-tests.
# The lanes take 10 threads in all. The flow lane needs 4 for OpenROAD,
# and the top's mutants take the longest, so the top's run gets 4 and the
# slice's 2.
CI_LOGS       := build/ci_logs
CI_GROUPS     := lock,design,bench,mutants,coverage
CI_SLICE_JOBS ?= 2
CI_TOP_JOBS   ?= 4

# Named apart from MAKE so that make -n lists the lanes without running them
CI_MAKE = $(MAKE) --no-print-directory

# $(call ci_lane,NAME,COMMAND)
# Every lane runs to its end and records its result and wall time.
ci_lane = start=$$(date +%s); ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
    if [ $$status -eq 0 ]; then result=pass; else result=FAIL; fi; \
    printf '%-14s %-5s %5d s\n' $(1) $$result $$(( $$(date +%s) - start )) >> $(CI_LOGS)/summary.txt; \
    exit $$status

# $(call ci_signoff,CONFIG,OUT,JOBS)
# A group left out of the run or judged not applicable has no PASS line,
# so it fails the lane as well.
ci_signoff = signoff run signoff/$(1).toml --only $(CI_GROUPS) -j $(3) --out build/signoff/$(2) \
    && for group in $$(echo $(CI_GROUPS) | tr , ' '); do \
        grep -q "^PASS  *$$group " $(CI_LOGS)/$(2).log || { echo "ci: no PASS line for $$group"; exit 1; }; \
    done

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: slice, top and flow lanes started, logs in $(CI_LOGS)"
	@( $(call ci_lane,ci_slice,$(call ci_signoff,dtu_slice,ci_slice,$(CI_SLICE_JOBS))) ) & slice=$$!; \
	( $(call ci_lane,ci_top,$(call ci_signoff,dtu_top,ci_top,$(CI_TOP_JOBS))) ) & top=$$!; \
	( $(call ci_lane,ci_flow,$(CI_MAKE) ci-flow) ) & flow=$$!; \
	failed=0; for lane in $$slice $$top $$flow; do wait $$lane || failed=1; done; \
	for lane in ci_flow ci_slice ci_top; do echo "==> $(CI_LOGS)/$$lane.log"; cat $(CI_LOGS)/$$lane.log; echo; done; \
	echo "CI lanes:"; cat $(CI_LOGS)/summary.txt; \
	echo "ci: $$(grep -c ' pass ' $(CI_LOGS)/summary.txt) passed, $$(grep -c ' FAIL ' $(CI_LOGS)/summary.txt) failed"; \
	exit $$failed

ci-flow: model-test
	$(MAKE) slice-place slice-gates slice-check
	signoff run signoff/dtu_slice.toml --early build/dtu_slice/4_place.odb -j 4 --out build/signoff/early_slice
	$(MAKE) slice-abstract top-synth
	signoff run signoff/dtu_top.toml --early build/dtu_top/1_synth.v -j 4 --out build/signoff/early_top
	python3 scripts/check_top_floorplan.py --self-test
	python3 scripts/ir_shares.py --self-test
	python3 scripts/strict_antenna.py --self-test
	python3 scripts/layout_compare.py --self-test

# ======================================================================
# Sign-off
# ======================================================================
# Both levels from a clean build to GDS, both sign-off runs and the
# project's own checks. Every step runs even when an earlier one failed,
# and the target fails at the end if any step did. SIGNOFF_KEEP=1 keeps
# the stages of the last run.
SIGNOFF_LOGS  := build/signoff_logs
SIGNOFF_KEEP  ?= 0
SIGNOFF_CLEAN := build/dtu_slice build/dtu_top build/signoff/dtu_slice build/signoff/dtu_top

# Stage keys are worked out when make starts, so each level runs in a make
# of its own once the files it depends on exist. The name differs from
# MAKE so that make -n lists the steps without running them.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# $(call signoff_step,NAME,COMMAND[,PASS_LINE])
# A step passes when its command exits 0 and its log holds PASS_LINE.
signoff_step = echo "signoff: $(1)"; \
    ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1 $(if $(3),&& grep -q '$(3)' $(SIGNOFF_LOGS)/$(1).log); \
    if [ $$? -eq 0 ]; then result=pass; else result=FAIL; fi; \
    printf '%-16s -> %s\n' $(1) $$result >> $(SIGNOFF_LOGS)/summary.txt

signoff:
	@$(if $(filter 1,$(SIGNOFF_KEEP)),echo "signoff: keeping the stages of the last run",rm -rf $(SIGNOFF_CLEAN))
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)

# Slice, and beside it the long frame-count run, which needs only the RTL
	@( $(call signoff_step,long-frame-count,$(SIGNOFF_MAKE) long-frame-count,^LONG FRAME COUNT PASS) ) & \
	$(call signoff_step,slice-final,$(SIGNOFF_MAKE) slice-final); \
	wait

# The top's flow needs only the slice views, so the slice sign-off runs
# beside it. The top's own layout checks then run beside its sign-off.
# Without the slice GDS the top GDS is streamed with empty slices, so
# top-final also needs that file.
	@( $(call signoff_step,slice-signoff,signoff run signoff/dtu_slice.toml -j 6 --record --out build/signoff/dtu_slice,^SIGNOFF PASS) ) & \
	( $(call signoff_step,top-final,$(SIGNOFF_MAKE) top-final top-gds && ls -l $(SLICE_GDS)); \
	  ( $(call signoff_step,top-signoff,signoff run signoff/dtu_top.toml -j 8 --record --out build/signoff/dtu_top,^SIGNOFF PASS) ) & \
	  ( $(call signoff_step,scan-shift,python3 scripts/scan_shift_sim.py --slice $(SLICE_DIR)/6_final.v --top $(TOP_DIR)/9_final.v,^SCAN PASS); \
	    $(call signoff_step,four-state,python3 scripts/four_state_sim.py,^FOUR-STATE PASS); \
	    $(call signoff_step,top-floorplan,python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/9_final.def \
	        --lef $(SLICE_LEF) --lef $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	        --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef); \
	    $(call signoff_step,strict-antenna,python3 scripts/strict_antenna.py --gds $(TOP_DIR)/9_final.gds \
	        --top dtu_top --out $(TOP_DIR)/antenna_strict,^STRICT ANTENNA PASS) ); \
	  wait ); \
	wait

# Flat timing and IR-drop shares read both sign-off runs
	@for mode in func shift; do for corner in slow fast; do \
	    ( $(call signoff_step,flat-$$mode-$$corner,FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl,^FLAT PASS) ) & \
	done; done; wait
	@$(call signoff_step,ir-shares,python3 scripts/ir_shares.py,^IR SHARES PASS)

# Register clock latency of the whole block against the skew budgets
	@for corner in slow fast; do \
	    ( $(call signoff_step,clock-$$corner,CLOCK_CORNER=$$corner sta -no_init -exit scripts/clock_latency.tcl,^CLOCK PASS) ) & \
	done; wait

# Placed cells by kind, the basis of the planned size, and the grid's
# current density at the sign-off's currents
	@$(call signoff_step,cell-kinds,$(SIGNOFF_MAKE) cell-kinds,^CELL KINDS PASS)
	@for level in dtu_slice dtu_top; do \
	    ( $(call signoff_step,grid-em-$$level,$(SIGNOFF_MAKE) grid-em GRID_EM_LEVEL=$$level,^GRID EM PASS) ) & \
	done; wait

	@echo; echo "Sign-off steps, logs in $(SIGNOFF_LOGS):"; cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q 'FAIL$$' $(SIGNOFF_LOGS)/summary.txt

# Placed cells by kind from the final databases, after the script's own
# check against damaged copies
cell-kinds:
	cd build && KINDS_SELF_TEST=1 KINDS_ODB=$(SLICE_DIR)/6_final.odb \
	    openroad -no_init -no_splash -threads 2 -exit $(PROJECT_ROOT)/scripts/cell_kinds.tcl
	cd build && KINDS_ODB=$(SLICE_DIR)/6_final.odb \
	    openroad -no_init -no_splash -threads 2 -exit $(PROJECT_ROOT)/scripts/cell_kinds.tcl
	cd build && KINDS_ODB=$(TOP_DIR)/9_final.odb \
	    openroad -no_init -no_splash -threads 2 -exit $(PROJECT_ROOT)/scripts/cell_kinds.tcl

.PHONY: cell-kinds

# Supply grid electromigration of one level's final database, from the
# instance powers of its sign-off run
GRID_EM_LEVEL ?= dtu_top
grid-em:
	mkdir -p build/grid_em
	EM_DB_DIR=build/$(GRID_EM_LEVEL) EM_SIGNOFF_DIR=build/signoff/$(GRID_EM_LEVEL) \
	    EM_OUT_DIR=build/grid_em/$(GRID_EM_LEVEL) \
	    openroad -no_init -no_splash -threads 2 -exit scripts/grid_em.tcl

.PHONY: grid-em

# ======================================================================
# Hand-off
# ======================================================================
# Views of the final databases, each as SOURCE:TARGET under HANDOFF_DIR.
# The top has no typical corner, so it has no typical SPEF or model.
# HANDOFF_RUN names the run that made the final databases, and the two
# source folders may point at a copy of that run's databases.
HANDOFF_DIR       := build/handoff
HANDOFF_WORK       = $(abspath $(HANDOFF_DIR)).work
HANDOFF_RUN       ?=
HANDOFF_TOP_DIR   ?= $(TOP_DIR)
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
handoff_top        = $(abspath $(HANDOFF_TOP_DIR))
handoff_slice      = $(abspath $(HANDOFF_SLICE_DIR))
# The SPEF is the sign-off's own extraction, the parasitics that were
# signed off. The flow's final extraction read the top's hold 0.026 ns
# lower at the fast corner in run 25 (-0.007 ns at a bank input).
HANDOFF_SIGNED_DIR ?= build/signoff
handoff_top_signed   = $(abspath $(HANDOFF_SIGNED_DIR))/dtu_top/parasitics
handoff_slice_signed = $(abspath $(HANDOFF_SIGNED_DIR))/dtu_slice/parasitics
# The check reads the platform copy's Liberty, as the flow and the
# sign-off do. The kit's standard-cell Liberty is a later revision.
HANDOFF_LIBERTY   := $(TOP_PLATFORM)/lib
HANDOFF_VIEWS     := \
    $(handoff_top)/9_final.gds:gds/dtu_top.gds \
    $(handoff_top)/9_final.v:netlist/dtu_top.v \
    $(handoff_slice)/6_final.v:netlist/dtu_slice.v \
    $(handoff_top_signed)/slow_1p08V_125C.spef:spef/dtu_top_slow.spef \
    $(handoff_top_signed)/fast_1p32V_m40C.spef:spef/dtu_top_fast.spef \
    $(handoff_slice_signed)/slow_1p08V_125C.spef:spef/dtu_slice_slow.spef \
    $(handoff_slice_signed)/typ_1p20V_25C.spef:spef/dtu_slice_typ.spef \
    $(handoff_slice_signed)/fast_1p32V_m40C.spef:spef/dtu_slice_fast.spef \
    $(handoff_slice)/dtu_slice.lef:lef/dtu_slice.lef \
    $(handoff_slice)/dtu_slice_slow.lib:lib/dtu_slice_slow.lib \
    $(handoff_slice)/dtu_slice_typ.lib:lib/dtu_slice_typ.lib \
    $(handoff_slice)/dtu_slice_fast.lib:lib/dtu_slice_fast.lib

# Views written here from the final databases
HANDOFF_WRITTEN := \
    $(handoff_top)/9_final.odb:lef/dtu_top.lef \
    $(handoff_top)/9_final.odb:lib/dtu_top_slow.lib \
    $(handoff_top)/9_final.odb:lib/dtu_top_fast.lib \
    $(foreach level,dtu_top dtu_slice,$(foreach mode,func shift, \
        constraints/$(level)/$(mode).sdc:sdc/$(level)_$(mode).sdc))

# Session settings of the two levels, with the sources above
handoff_top_env = $(top_env) LEVEL_DIR=$(handoff_top) \
    LEVEL_BLOCK_LIBS_SLOW=$(handoff_slice)/dtu_slice_slow.lib \
    LEVEL_BLOCK_LIBS_FAST=$(handoff_slice)/dtu_slice_fast.lib
handoff_slice_env = $(slice_env) LEVEL_DIR=$(handoff_slice)

# $(call handoff_session,ENVIRONMENT,SCRIPT,LOG)
handoff_session = ( cd $(HANDOFF_WORK) && $(1) openroad -no_init -no_splash -threads 4 -exit $(2) \
    > $(HANDOFF_WORK)/$(3).log 2>&1 ) || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }

# $(call handoff_sdc,LEVEL,ENVIRONMENT,DATABASE,MODE)
handoff_sdc = $(call handoff_session,$(2) HANDOFF_DATABASE=$(3) \
    HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(1)/$(4).sdc HANDOFF_SDC_NAME=constraints/$(1)/$(4).sdc \
    HANDOFF_DATABASE_NAME=$(patsubst $(PROJECT_ROOT)/%,%,$(3)) HANDOFF_RUN=$(HANDOFF_RUN) \
    HANDOFF_COMMIT=$$(git -C $(PROJECT_ROOT) rev-parse --short HEAD) \
    HANDOFF_OUTPUT=$(abspath $(HANDOFF_DIR))/sdc/$(1)_$(4).sdc,$(PROJECT_ROOT)/scripts/handoff_sdc.tcl,sdc_$(1)_$(4))

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run that made the final databases, e.g. HANDOFF_RUN=22"; exit 1; }
	@missing=0; for view in $(HANDOFF_VIEWS) $(HANDOFF_WRITTEN); do \
	    test -s $${view%%:*} || { echo "handoff: missing or empty $${view%%:*}"; missing=1; }; \
	done; \
	for stage in $(handoff_top)/stamps/9_final $(handoff_top)/stamps/9_gds \
	             $(handoff_slice)/stamps/6_final $(handoff_slice)/stamps/7_views; do \
	    ls $$stage.* > /dev/null 2>&1 || { echo "handoff: no stamp $$stage.*, so a rerun has started or failed"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc

# Copies
	for view in $(HANDOFF_VIEWS); do \
	    mkdir -p $(HANDOFF_DIR)/$$(dirname $${view#*:}) && cp $${view%%:*} $(HANDOFF_DIR)/$${view#*:} || exit 1; \
	done

# Top abstract and timing models, one corner a session
	for corner in slow fast; do \
	    $(call handoff_session,$(handoff_top_env) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(HANDOFF_WORK)),$(TOP_FLOW)/views.tcl,views_$$corner); \
	    cp $(HANDOFF_WORK)/dtu_top_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/dtu_top.lef $(HANDOFF_DIR)/lef/

# Constraints by mode, resolved from the final databases
	for mode in func shift; do \
	    $(call handoff_sdc,dtu_top,$(handoff_top_env),$(handoff_top)/9_final,$$mode); \
	    $(call handoff_sdc,dtu_slice,$(handoff_slice_env),$(handoff_slice)/6_final,$$mode); \
	done

	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	    --database dtu_top=$(handoff_top)/9_final.odb --database dtu_slice=$(handoff_slice)/6_final.odb \
	    $(addprefix --copied ,$(HANDOFF_VIEWS)) $(addprefix --written ,$(HANDOFF_WRITTEN))
	python3 scripts/handoff_check.py --dir $(HANDOFF_DIR) --liberty $(HANDOFF_LIBERTY) \
	    --logs $(HANDOFF_WORK)/check -j 4

# The check against faulty copies of the hand-off folder
handoff-self-test:
	python3 scripts/handoff_check.py --dir $(HANDOFF_DIR) --liberty $(HANDOFF_LIBERTY) \
	    --logs $(HANDOFF_WORK)/self_test -j 4 --self-test

.PHONY: handoff handoff-self-test

.PHONY: slice-gates
help:
	@echo "targets: lint sim model-test cases slice-synth slice-place slice-final top-synth top-place top-final top-gds ci signoff handoff handoff-self-test"

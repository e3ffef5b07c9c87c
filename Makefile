# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Meiktila-DTU
# ----------------------------------------------------------------------
PROJECT_ROOT := $(abspath .)
SHELL        := /bin/bash
export PROJECT_ROOT

include flow/dtu_slice/flow.mk
include flow/dtu_top/flow.mk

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
# Sign-off groups that need only the sources, the slice flow through
# placement with its gates and floorplan check, and the early constraint
# checks of both levels.
ci: model-test
	signoff run signoff/dtu_slice.toml --only lock,design,bench -j 4 --out build/signoff/ci_slice
	signoff run signoff/dtu_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top
	$(MAKE) slice-place slice-gates slice-check
	signoff run signoff/dtu_slice.toml --early build/dtu_slice/4_place.odb -j 4 --out build/signoff/early_slice
	$(MAKE) slice-abstract top-synth
	signoff run signoff/dtu_top.toml --early build/dtu_top/1_synth.v -j 4 --out build/signoff/early_top
	python3 scripts/check_top_floorplan.py --self-test
	python3 scripts/ir_shares.py --self-test
	python3 scripts/strict_antenna.py --self-test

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

# Slice
	@$(call signoff_step,slice-final,$(SIGNOFF_MAKE) slice-final)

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

	@echo; echo "Sign-off steps, logs in $(SIGNOFF_LOGS):"; cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q 'FAIL$$' $(SIGNOFF_LOGS)/summary.txt

# ======================================================================
# Hand-off
# ======================================================================
# Views of the final databases, each as SOURCE:TARGET under build/handoff.
# The top has no typical corner, so it has no typical SPEF.
HANDOFF_DIR   := build/handoff
HANDOFF_VIEWS := \
    $(TOP_DIR)/9_final.gds:gds/dtu_top.gds \
    $(TOP_DIR)/9_final.v:netlist/dtu_top.v \
    $(SLICE_DIR)/6_final.v:netlist/dtu_slice.v \
    $(TOP_DIR)/9_final_slow.spef:spef/dtu_top_slow.spef \
    $(TOP_DIR)/9_final_fast.spef:spef/dtu_top_fast.spef \
    $(SLICE_DIR)/6_final_slow.spef:spef/dtu_slice_slow.spef \
    $(SLICE_DIR)/6_final_typ.spef:spef/dtu_slice_typ.spef \
    $(SLICE_DIR)/6_final_fast.spef:spef/dtu_slice_fast.spef \
    constraints/dtu_top/func.sdc:sdc/dtu_top_func.sdc \
    constraints/dtu_top/shift.sdc:sdc/dtu_top_shift.sdc \
    constraints/dtu_slice/func.sdc:sdc/dtu_slice_func.sdc \
    constraints/dtu_slice/shift.sdc:sdc/dtu_slice_shift.sdc \
    $(SLICE_DIR)/dtu_slice.lef:lef/dtu_slice.lef \
    $(SLICE_DIR)/dtu_slice_slow.lib:lib/dtu_slice_slow.lib \
    $(SLICE_DIR)/dtu_slice_typ.lib:lib/dtu_slice_typ.lib \
    $(SLICE_DIR)/dtu_slice_fast.lib:lib/dtu_slice_fast.lib

handoff:
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	    test -s $${view%%:*} || { echo "handoff: missing or empty $${view%%:*}"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(HANDOFF_DIR)
	for view in $(HANDOFF_VIEWS); do \
	    mkdir -p $(HANDOFF_DIR)/$$(dirname $${view#*:}) && cp $${view%%:*} $(HANDOFF_DIR)/$${view#*:} || exit 1; \
	done
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: handoff

.PHONY: slice-gates
help:
	@echo "targets: lint sim model-test cases slice-synth slice-place slice-final top-synth top-place top-final top-gds ci signoff handoff"

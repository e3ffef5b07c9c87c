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

# FRAME_COUNT bit 19 needs 2^19 frames, about 79 ms of clk_dsp, which is
# far beyond the sign-off's bench time, so the run stands on its own.
long-frame-count: $(SIM_DIR)/Vdtu_tb
	@status=0; $(SIM_DIR)/Vdtu_tb +test=frame_count +watchdog_us=100000 +period_ns=8.333 \
	    > $(SIM_DIR)/frame_count.log 2>&1 || status=1; \
	grep -E '^(BENCH FAIL|LATENCY)' $(SIM_DIR)/frame_count.log | head -12; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(SIM_DIR)/frame_count.log | tail -1)" = "BENCH PASS" ]; \
	then echo "LONG FRAME COUNT PASS"; else echo "LONG FRAME COUNT FAIL"; exit 1; fi

# Register port rules and write order, eight rules on eight seeds
host-port:
	python3 scripts/host_port_sim.py

# Equivalence proofs of surviving mutants (SBY, not run in CI)
formal:
	python3 formal/run_formal.py --out build/formal

# A reset must never change a table macro input inside a clk_dsp cycle
# (block specification, Section 2.2), so every register in front of
# those pins needs a synchronous reset or none. The registers behind
# them may take an asynchronous reset only from flops without one. The
# same holds at the enables of the clock gates of every such register
# that keeps its value through a DSP reset (design review, row V7).
macro-inputs:
	python3 scripts/macro_inputs.py --self-test && python3 scripts/macro_inputs.py

.PHONY: long-frame-count host-port formal macro-inputs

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

ci-flow: model-test macro-inputs host-port
	$(MAKE) slice-place slice-gates slice-check
	signoff run signoff/dtu_slice.toml --early build/dtu_slice/4_place.odb -j 4 --out build/signoff/early_slice
	$(MAKE) slice-abstract top-synth
	signoff run signoff/dtu_top.toml --early build/dtu_top/1_synth.v -j 4 --out build/signoff/early_top
	python3 scripts/check_top_floorplan.py --self-test
	python3 scripts/ir_shares.py --self-test
	python3 scripts/strict_antenna.py --self-test
	python3 scripts/power_split.py --self-test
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

# Slice, and beside it the RTL checks: the long frame-count run, the
# table macro inputs' resets and the host port bench
	@( $(call signoff_step,long-frame-count,$(SIGNOFF_MAKE) long-frame-count,^LONG FRAME COUNT PASS); \
	   $(call signoff_step,macro-inputs,$(SIGNOFF_MAKE) macro-inputs,^MACRO INPUTS PASS); \
	   $(call signoff_step,host-port,$(SIGNOFF_MAKE) host-port,^HOST PORT PASS) ) & \
	$(call signoff_step,slice-final,$(SIGNOFF_MAKE) slice-final); \
	wait

# The top's flow needs only the slice views, so the slice sign-off runs
# beside it. The top's own layout checks then run beside its sign-off.
# Without the slice GDS the top GDS is streamed with empty slices, so
# top-final also needs that file. The top's sign-off judges the slice GDS
# by the slice's own verdict when it starts, so it waits for the slice
# sign-off's line in the summary.
	@( $(call signoff_step,slice-signoff,signoff run signoff/dtu_slice.toml -j 6 --record --out build/signoff/dtu_slice,^SIGNOFF PASS) ) & \
	( $(call signoff_step,top-final,$(SIGNOFF_MAKE) top-final top-gds && ls -l $(SLICE_GDS)); \
	  ( until grep -q '^slice-signoff ' $(SIGNOFF_LOGS)/summary.txt; do sleep 10; done; \
	    $(call signoff_step,top-signoff,signoff run signoff/dtu_top.toml -j 8 --record --out build/signoff/dtu_top,^SIGNOFF PASS) ) & \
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

# The block's workload power against its target, then two analyses of
# the release that are not checks: the power split of both sign-off runs,
# and timing with coupling counted twice or not at all, which fails only
# when a step cannot run
	@$(call signoff_step,power-target,python3 scripts/power_target.py --self-test && python3 scripts/power_target.py,^POWER TARGET PASS)
	@$(call signoff_step,power-split,$(SIGNOFF_MAKE) power-split)
	@$(call signoff_step,coupling-timing,$(SIGNOFF_MAKE) coupling-timing,^COUPLING TIMING DONE)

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

# Power of each level's sign-off run by kind, unit, clock gate, register
# group and SRAM bank
POWER_SIGNOFF_DIR ?= build/signoff
POWER_SPLIT_DIR   ?= build/power_split

power-split:
	python3 scripts/power_split.py --self-test
	mkdir -p $(POWER_SPLIT_DIR)
	for level in dtu_slice dtu_top; do \
	    python3 scripts/power_split.py $(POWER_SIGNOFF_DIR)/$$level --out $(POWER_SPLIT_DIR) \
	        > $(POWER_SPLIT_DIR)/$$level.txt || { cat $(POWER_SPLIT_DIR)/$$level.txt; exit 1; }; \
	done

.PHONY: power-split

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
# Power estimate
# ======================================================================
# Workload power of one stage database at the typical corner, to judge a
# change before a full run. The slice level runs the bench with four
# slice netlists and records u_slice0. The top level runs the top netlist
# with RTL slices, whose ports behave exactly as the netlist's.
LEVEL          ?= dtu_slice
STAGE          ?= 5_1_cts
POWER_THREADS  ?= 4
POWER_CPUS     ?= 0-$(shell echo $$(( $(POWER_THREADS) - 1 )))
POWER_DIR       = build/power_estimate/$(LEVEL)_$(STAGE)
POWER_DB_DIR    = build/$(LEVEL)
POWER_SPEF      = $(POWER_DB_DIR)/$(STAGE)_typ.spef

# Stages before the clock tree, per level
POWER_IDEAL_STAGES := 1_synth 2_floorplan 3_pdn 3_pins 4_pdn 4_place 5_place

power_scope_dtu_slice    = power_tb/bench/dut/u_slice0
power_scope_dtu_top      = power_tb/bench/dut
power_netlists_dtu_slice = --slice $(POWER_DB_DIR)/$(STAGE).v
power_netlists_dtu_top   = --top $(POWER_DB_DIR)/$(STAGE).v
power_env_dtu_slice      = LEVEL_SDC=$(PROJECT_ROOT)/constraints/dtu_slice/func.sdc
power_env_dtu_top        = LEVEL_SDC=$(PROJECT_ROOT)/constraints/dtu_top/func.sdc \
    LEVEL_BLOCK_LIBS_TYP=$(PROJECT_ROOT)/build/dtu_slice/dtu_slice_typ.lib

power_env = FLOW_COMMON=$(PROJECT_ROOT)/flow/common PLATFORM_DIR=$(PROJECT_ROOT)/build/platform/ihp-sg13g2 \
    LEVEL_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist $(power_env_$(LEVEL)) \
    POWER_LEVEL=$(LEVEL) POWER_STAGE=$(STAGE) POWER_OUT=$(abspath $(POWER_DIR)) \
    POWER_DB=$(abspath $(POWER_DB_DIR)/$(STAGE).odb) POWER_SAIF=$(abspath $(POWER_DIR))/sim/pins.saif \
    POWER_SCOPE=$(power_scope_$(LEVEL)) \
    POWER_CLOCK_TREE=$(if $(filter $(STAGE),$(POWER_IDEAL_STAGES)),0,1) \
    POWER_PARASITICS=$(if $(wildcard $(POWER_SPEF)),spef,placement) POWER_SPEF=$(abspath $(POWER_SPEF))

power-estimate:
	@test -n "$(power_scope_$(LEVEL))" || { echo "power-estimate: LEVEL is dtu_slice or dtu_top"; exit 1; }
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	scripts/make_platform.sh build/platform/ihp-sg13g2
	taskset -c $(POWER_CPUS) python3 scripts/power_sim.py --level $(LEVEL) $(power_netlists_$(LEVEL)) \
	    --work $(POWER_DIR)/sim --threads $(POWER_THREADS)
	cd $(POWER_DIR) && $(power_env) taskset -c $(POWER_CPUS) openroad -no_init -no_splash \
	    -threads $(POWER_THREADS) -exit $(PROJECT_ROOT)/scripts/power_estimate.tcl > power.log 2>&1 \
	    || { tail -30 power.log; exit 1; }
	@python3 scripts/power_summary.py $(POWER_DIR) --level $(LEVEL) --stage $(STAGE) $(POWER_SUMMARY_FLAGS) \
	    | tee $(POWER_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0

.PHONY: power-estimate

# ======================================================================
# Coupling-derated timing
# ======================================================================
# An estimate of crosstalk on the sign-off's extraction, not a sign-off
# check. Setup is timed at the slow corner with every coupling capacitor
# grounded twice on both of its nodes, hold at the fast corner with every
# coupling capacitor removed, each beside the plain extraction, for the
# slice, the top with the slice's views and the flat block. The target
# fails only when a step cannot run. Negative slack is reported.
COUPLING_SIGNED         ?= build/signoff
COUPLING_OUT            ?= build/coupling
COUPLING_LIBRARY        ?= $(SLICE_PLATFORM)/lib
COUPLING_SLICE_LIB_SLOW ?= $(SLICE_SLOW_LIB)
COUPLING_SLICE_LIB_FAST ?= $(SLICE_FAST_LIB)
COUPLING_MODES          ?= func shift
COUPLING_JOBS           ?= 4

COUPLING_MAKE = $(MAKE) --no-print-directory
COUPLING_RUNS  = $(foreach mode,$(COUPLING_MODES),$(foreach level,dtu_slice dtu_top flat, \
    $(foreach check,setup hold,$(level).$(check).$(mode))))
COUPLING_CASES = $(foreach run,$(COUPLING_RUNS),$(run).plain $(run).derated)
COUPLING_DERATED = $(foreach level,dtu_slice dtu_top,$(COUPLING_OUT)/spef/$(level)_double.spef \
    $(COUPLING_OUT)/spef/$(level)_zero.spef)

# $(call coupling_word,N) of a case LEVEL.CHECK.MODE[.KIND] in $*
coupling_word = $(word $(1),$(subst ., ,$*))
coupling_corner = $(if $(filter setup,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
coupling_factor = $(if $(filter setup,$(1)),double,zero)
# $(call coupling_spef,LEVEL,CHECK,KIND)
coupling_spef = $(if $(filter derated,$(3)),$(COUPLING_OUT)/spef/$(1)_$(call coupling_factor,$(2)).spef, \
    $(COUPLING_SIGNED)/$(1)/parasitics/$(call coupling_corner,$(2)).spef)
coupling_level = $(if $(filter flat,$(1)),dtu_top,$(1))

coupling-timing:
	@rm -rf $(COUPLING_OUT) && mkdir -p $(COUPLING_OUT)/logs $(COUPLING_OUT)/paths $(COUPLING_OUT)/spef
	@date +%s > $(COUPLING_OUT)/start
	python3 scripts/coupling_derate.py --self-test > $(COUPLING_OUT)/logs/self_test.log 2>&1 \
	    || { cat $(COUPLING_OUT)/logs/self_test.log; exit 1; }
	$(COUPLING_MAKE) -j $(COUPLING_JOBS) $(COUPLING_DERATED)
	-$(COUPLING_MAKE) -k -j $(COUPLING_JOBS) $(addprefix coupling-case-,$(COUPLING_CASES))
	-$(COUPLING_MAKE) -k -j $(COUPLING_JOBS) $(addprefix coupling-nets-,$(COUPLING_RUNS))
	@failed=0; \
	printf '%-10s %-6s %-6s %10s %10s %8s %6s %6s\n' level check mode plain derated change viol viol \
	    > $(COUPLING_OUT)/summary.txt; \
	for run in $(COUPLING_RUNS); do \
	    set -- $$(echo $$run | tr . ' '); \
	    plain=$$(grep -h '^COUPLING .* worst ' $(COUPLING_OUT)/logs/$$run.plain.log 2>/dev/null); \
	    derated=$$(grep -h '^COUPLING .* worst ' $(COUPLING_OUT)/logs/$$run.derated.log 2>/dev/null); \
	    if [ -z "$$plain" ] || [ -z "$$derated" ] || [ ! -s $(COUPLING_OUT)/paths/$$run.coupled ]; then \
	        echo "coupling: $$run has no result, see $(COUPLING_OUT)/logs"; failed=1; continue; \
	    fi; \
	    echo "$$1 $$2 $$3 $$plain $$derated" | awk '{ printf "%-10s %-6s %-6s %10.3f %10.3f %8.3f %6d %6d\n", \
	        $$1, $$2, $$3, $$10, $$20, $$20 - $$10, $$13, $$23 }' >> $(COUPLING_OUT)/summary.txt; \
	done; \
	echo "Slack in ns, before (plain) and after derating, and violating endpoints:"; \
	cat $(COUPLING_OUT)/summary.txt; \
	echo "coupling: $$(( $$(date +%s) - $$(cat $(COUPLING_OUT)/start) )) s, reports in $(COUPLING_OUT)"; \
	if [ $$failed -eq 0 ]; then echo "COUPLING TIMING DONE"; else echo "COUPLING TIMING FAIL"; exit 1; fi

$(COUPLING_OUT)/spef/%_double.spef: $(COUPLING_SIGNED)/%/parasitics/slow_1p08V_125C.spef scripts/coupling_derate.py
	python3 scripts/coupling_derate.py --mode double $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(COUPLING_OUT)/spef/%_zero.spef: $(COUPLING_SIGNED)/%/parasitics/fast_1p32V_m40C.spef scripts/coupling_derate.py
	python3 scripts/coupling_derate.py --mode zero $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

# One sta session of a case LEVEL.CHECK.MODE.KIND
coupling-case-%:
	COUPLING_LEVEL=$(call coupling_word,1) COUPLING_CHECK=$(call coupling_word,2) \
	COUPLING_MODE=$(call coupling_word,3) COUPLING_SIGNED=$(COUPLING_SIGNED) COUPLING_LIBRARY=$(COUPLING_LIBRARY) \
	COUPLING_SLICE_LIB_SLOW=$(COUPLING_SLICE_LIB_SLOW) COUPLING_SLICE_LIB_FAST=$(COUPLING_SLICE_LIB_FAST) \
	COUPLING_SPEF=$(strip $(call coupling_spef,$(call coupling_level,$(call coupling_word,1)),$(call coupling_word,2),$(call coupling_word,4))) \
	COUPLING_SLICE_SPEF=$(strip $(call coupling_spef,dtu_slice,$(call coupling_word,2),$(call coupling_word,4))) \
	COUPLING_REPORT=$(COUPLING_OUT)/paths/$* \
	    sta -no_init -no_splash -threads 1 -exit scripts/coupling_timing.tcl > $(COUPLING_OUT)/logs/$*.log 2>&1 \
	    && grep -q '^COUPLING DONE' $(COUPLING_OUT)/logs/$*.log || { tail -5 $(COUPLING_OUT)/logs/$*.log; exit 1; }

# Most coupled nets on the derated case's worst paths, read from the
# plain extraction, which still holds the coupling capacitors
coupling-nets-%:
	rm -f $(COUPLING_OUT)/paths/$*.coupled
	for level in dtu_slice dtu_top; do \
	    grep -q "^$$level " $(COUPLING_OUT)/paths/$*.derated.nets || continue; \
	    echo "$$level" >> $(COUPLING_OUT)/paths/$*.coupled; \
	    python3 scripts/coupling_derate.py --nets $(COUPLING_OUT)/paths/$*.derated.nets --level $$level --count 10 \
	        $(strip $(call coupling_spef,$$level,$(call coupling_word,2),plain)) >> $(COUPLING_OUT)/paths/$*.coupled \
	        || { rm -f $(COUPLING_OUT)/paths/$*.coupled; exit 1; }; \
	done

.PHONY: coupling-timing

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
	@echo "targets: lint sim host-port model-test cases macro-inputs slice-synth slice-place slice-final top-synth top-place top-final top-gds ci signoff handoff handoff-self-test coupling-timing"

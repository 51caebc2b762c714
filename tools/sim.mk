# TESTBENCH
# Verilator builds the bench as sign-off does. The simulator runs the same bench in four states
# with the kit's own cell models, which Verilator can't read, so the Verilator build takes a
# functional model of the clock gate cell from tb/ instead.
SIM ?= poppy
BENCH_TOP := kosciuszko_tb
BENCH_FILES := tb/bench_pkg.sv tb/apb_host.sv tb/neighbours.sv tb/kosciuszko_tb.sv
BENCH_BUILD := build/tb
BENCH_RTL ?= $(RTL_FILES)
BENCH_PERIOD := +period_ns=8.474
BENCH_SECONDS := 40
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v)
CELL_MODELS := $(addprefix -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# RUNS
# The sign-off configuration lists the same plusargs.
BENCH_RUNS := workload backpressure_1 backpressure_2 backpressure_3 rst_core rst_apb rst_min regs edges malformed nested enable
RUN_workload := +test=workload +case=workload
RUN_backpressure_1 := +test=backpressure +case=backpressure +seed=1
RUN_backpressure_2 := +test=backpressure +case=backpressure +seed=2
RUN_backpressure_3 := +test=backpressure +case=workload +seed=3
RUN_rst_core := +test=rst_core +case=defaults
RUN_rst_apb := +test=rst_apb +case=workload
RUN_rst_min := +test=rst_min +case=defaults +seed=3 +verilator+rand+reset+2 +verilator+seed+3
RUN_regs := +test=regs +case=commit
RUN_edges := +test=edges +case=edges_a,edges_b,size_restart
RUN_malformed := +test=malformed +case=malformed
RUN_nested := +test=nested +case=nested,merge_hold,cost_beside_last,paused_last,cost_first_word
RUN_enable := +test=enable +case=workload

# The random start that Verilator takes from its plusargs needs an option of the simulator.
SIM_OPTS_rst_min := --two-state=random:3 --two-state-module kosciuszko

.PHONY: bench bench-4state $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-4state-,$(BENCH_RUNS))

# A run passes when it exits with 0, prints no BENCH FAIL, and its last line of its own is BENCH PASS.
define bench_verdict
	@if [ $$(cat $(1).rc) -ne 0 ] || grep -q 'BENCH FAIL' $(1) \
	    || [ "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $(1) | tail -1)" != "BENCH PASS" ]; then \
	    echo "$(2): FAIL, see $(1)"; grep -m1 'BENCH FAIL' $(1); exit 1; fi
	@echo "$(2): pass$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/, \1 s/p' $(1))"
endef

# VERILATOR
$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) tb/sg13g2_slgcp_1.sv
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    -Mdir $(BENCH_BUILD)/obj -o bench -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    tb/sg13g2_slgcp_1.sv $(BENCH_RTL) $(SRAM_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { grep -m5 '^%Error' $(BENCH_BUILD)/build.log; exit 1; }

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/obj/bench
	@timeout 600 $< +verilator+seed+1 $(RUN_$*) $(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; echo $$? > $(BENCH_BUILD)/$*.log.rc
	$(call bench_verdict,$(BENCH_BUILD)/$*.log,$*)

# Every run, and their CPU time together against the bench's budget
bench: $(addprefix bench-,$(BENCH_RUNS))
	@cat $(addprefix $(BENCH_BUILD)/,$(addsuffix .log,$(BENCH_RUNS))) | sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' \
	    | awk '{ total += $$1; runs++ } END { printf "bench: %d runs, %.1f s of %d s\n", runs, total, $(BENCH_SECONDS); \
	        if (runs != $(words $(BENCH_RUNS)) || total > $(BENCH_SECONDS)) exit 1 }'

# FOUR STATES
$(addprefix bench-4state-,$(BENCH_RUNS)): bench-4state-%:
	@mkdir -p $(BENCH_BUILD)
	@timeout 600 $(SIM) sim $(BENCH_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) -nospecify \
	    $(SIM_OPTS_$*) -DFUNCTIONAL --timescale 1ns/1ps $(RUN_$*) $(BENCH_PERIOD) > $(BENCH_BUILD)/$*.4state.log 2>&1; \
	    echo $$? > $(BENCH_BUILD)/$*.4state.log.rc
	$(call bench_verdict,$(BENCH_BUILD)/$*.4state.log,$* in four states)

bench-4state: $(addprefix bench-4state-,$(BENCH_RUNS))

# EVERY LEVEL
# bench-LEVEL builds the bench on one level's RTL, from a copy of tb/ with that level's expected ID
# patched in, and runs the twelve lines at the level's own clk period. BENCH_OUT keeps the builds
# of one user apart from another's. bench-q2-LEVEL runs the extra backpressure seeds of design
# review Q2, which sign-off's limit of twelve runs keeps out of the design descriptions.
BENCH_OUT ?= build/bench
BENCH_LEVELS := a c lc lc_a1 lc_fast lc_lp
level_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
LEVEL_RTL_a = $(call level_files,design.json)
LEVEL_RTL_c = $(call level_files,eco/kosciuszko_c.json)
LEVEL_RTL_lc = $(call level_files,design_lc.json)
LEVEL_RTL_lc_a1 = $(call level_files,eco/kosciuszko_lc_a1.json)
LEVEL_RTL_lc_fast = $(call level_files,design_lc_fast.json)
LEVEL_RTL_lc_lp = $(call level_files,design_lc_lp.json)
LEVEL_ID_PATCH_lc_a1 := eco/lc_a1_expected_id.patch
LEVEL_ID_PATCH_lc_fast := tests/cases/lc_fast_expected_id.patch
LEVEL_ID_PATCH_lc_lp := tests/cases/lc_lp_expected_id.patch
LEVEL_PERIOD_lc_fast := 6.734
level_period = $(or $(LEVEL_PERIOD_$(1)),8.474)
Q2_RUNS := bp4 bp5 bp6 bp7 bp8 wl5 wl6
Q2_bp4 := +test=backpressure +case=backpressure +seed=4
Q2_bp5 := +test=backpressure +case=backpressure +seed=5
Q2_bp6 := +test=backpressure +case=backpressure +seed=6
Q2_bp7 := +test=backpressure +case=backpressure +seed=7
Q2_bp8 := +test=backpressure +case=backpressure +seed=8
Q2_wl5 := +test=backpressure +case=workload +seed=5
Q2_wl6 := +test=backpressure +case=workload +seed=6

.PHONY: $(addprefix bench-,$(BENCH_LEVELS)) $(addprefix bench-q2-,$(BENCH_LEVELS)) bench-levels bench-q2

# The copy is made again on every call, so that it always holds the current bench.
define bench_level_rules
$(BENCH_OUT)/$(1)/obj/bench: FORCE
	@rm -rf $(BENCH_OUT)/$(1)/tb && mkdir -p $(BENCH_OUT)/$(1) && cp -r tb $(BENCH_OUT)/$(1)/
	$(if $(LEVEL_ID_PATCH_$(1)),@patch -s -d $(BENCH_OUT)/$(1) -p1 < $(LEVEL_ID_PATCH_$(1)) \
	    || { echo "bench-$(1): $(LEVEL_ID_PATCH_$(1)) does not apply"; exit 1; })
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    -Mdir $(BENCH_OUT)/$(1)/obj -o bench -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    tb/sg13g2_slgcp_1.sv $(LEVEL_RTL_$(1)) $(SRAM_MODELS) $(addprefix $(BENCH_OUT)/$(1)/,$(BENCH_FILES)) \
	    > $(BENCH_OUT)/$(1)/build.log 2>&1 || { grep -m5 '^%Error' $(BENCH_OUT)/$(1)/build.log; exit 1; }

bench-$(1): $(BENCH_OUT)/$(1)/obj/bench
	@printf '%s\n' $(foreach run,$(BENCH_RUNS),'$(run) $(RUN_$(run))') \
	    | checks/bench_runs.sh $$< $(BENCH_OUT)/$(1) $(call level_period,$(1)) $(1)

bench-q2-$(1): $(BENCH_OUT)/$(1)/obj/bench
	@printf '%s\n' $(foreach run,$(Q2_RUNS),'q2_$(run) $(Q2_$(run))') \
	    | checks/bench_runs.sh $$< $(BENCH_OUT)/$(1) $(call level_period,$(1)) $(1)
endef
$(foreach level,$(BENCH_LEVELS),$(eval $(call bench_level_rules,$(level))))



# Q2 SEEDS
# The derivative's levels and stepping C, each with the seven seeds; the bad input puts A0's
# read-ahead fault into a copy of its RTL, and every seed must fail on it.
.PHONY: bench-q2 bench-q2-bad
bench-q2: bench-q2-c bench-q2-lc bench-q2-lc_a1 bench-q2-lc_fast bench-q2-lc_lp

Q2_BAD := $(BENCH_OUT)/q2_bad
bench-q2-bad:
	@rm -rf $(Q2_BAD) && mkdir -p $(Q2_BAD)/src/$(dir $(M_RTL)) && cp -r rtl rtl_lc $(Q2_BAD)/src/ \
	    && cp -r $(M_RTL) $(Q2_BAD)/src/$(dir $(M_RTL))
	@patch -s -d $(Q2_BAD)/src -p1 < tests/cases/lc_read_before_commit.patch
	@$(MAKE) --no-print-directory -s bench-q2-lc BENCH_OUT=$(Q2_BAD) LEVEL_RTL_lc="$(addprefix $(Q2_BAD)/src/,$(LEVEL_RTL_lc))" \
	    > $(Q2_BAD)/verdicts.log 2>&1; true
	@cat $(Q2_BAD)/verdicts.log
	@if [ $$(grep -c ': FAIL' $(Q2_BAD)/verdicts.log) -ne $(words $(Q2_RUNS)) ]; then \
	    echo "bench-q2: the read-ahead fault passed a seed"; exit 1; fi
	@echo "bench-q2: bad input caught by all $(words $(Q2_RUNS)) seeds"

# MERGE HOLD PROBE
# The bench with checks/merge_hold_probe.sv bound into the walk counts the cycles in which a word or
# cost of the CU in progress waits on a port that a merge holds (design review A1-3). It runs the
# twelve lines, the seeds of review Q2 and 50 random cases of the model. It prints counts and fails
# only when a run fails or prints none. Outside CI.
MERGE_HOLD_OUT ?= build/merge_hold
MERGE_HOLD_LEVELS := c lc
MERGE_HOLD_CASES := $(MERGE_HOLD_OUT)/cases
MERGE_HOLD_THREADS ?= 8

.PHONY: merge-hold-probe $(addprefix merge-hold-probe-,$(MERGE_HOLD_LEVELS))
merge-hold-probe: $(addprefix merge-hold-probe-,$(MERGE_HOLD_LEVELS))

$(MERGE_HOLD_CASES)/probe_049/cfg.hex: checks/merge_hold_cases.py model/gen_cases.py model/kosciuszko_model.py
	@rm -rf $(MERGE_HOLD_CASES) && mkdir -p $(MERGE_HOLD_OUT)
	@python3 checks/merge_hold_cases.py --out $(MERGE_HOLD_CASES) --count 50 --seed 1 > $(MERGE_HOLD_OUT)/cases.log

define merge_hold_rules
$(MERGE_HOLD_OUT)/$(1)/obj/bench: FORCE
	@rm -rf $(MERGE_HOLD_OUT)/$(1)/tb && mkdir -p $(MERGE_HOLD_OUT)/$(1) && cp -r tb $(MERGE_HOLD_OUT)/$(1)/
	$(if $(LEVEL_ID_PATCH_$(1)),@patch -s -d $(MERGE_HOLD_OUT)/$(1) -p1 < $(LEVEL_ID_PATCH_$(1)) \
	    || { echo "merge-hold-probe-$(1): $(LEVEL_ID_PATCH_$(1)) does not apply"; exit 1; })
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    -Mdir $(MERGE_HOLD_OUT)/$(1)/obj -o bench -j $(MERGE_HOLD_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    tb/sg13g2_slgcp_1.sv $(LEVEL_RTL_$(1)) $(SRAM_MODELS) $(addprefix $(MERGE_HOLD_OUT)/$(1)/,$(BENCH_FILES)) \
	    checks/merge_hold_probe.sv > $(MERGE_HOLD_OUT)/$(1)/build.log 2>&1 \
	    || { grep -m5 '^%Error' $(MERGE_HOLD_OUT)/$(1)/build.log; exit 1; }

merge-hold-probe-$(1): $(MERGE_HOLD_OUT)/$(1)/obj/bench $(MERGE_HOLD_CASES)/probe_049/cfg.hex
	@printf '%s\n' $(foreach run,$(BENCH_RUNS),'$(run) $(RUN_$(run))') $(foreach run,$(Q2_RUNS),'q2_$(run) $(Q2_$(run))') \
	    | checks/merge_hold_runs.sh $$< $(MERGE_HOLD_OUT)/$(1) $(call level_period,$(1)) $(MERGE_HOLD_CASES)
endef
$(foreach level,$(MERGE_HOLD_LEVELS),$(eval $(call merge_hold_rules,$(level))))

# The runner given the bench without the monitor must fail, because it prints no counts.
.PHONY: merge-hold-probe-bad
merge-hold-probe-bad: $(BENCH_OUT)/c/obj/bench
	@mkdir -p $(MERGE_HOLD_OUT)/bad
	@printf '%s\n' 'workload $(RUN_workload)' | checks/merge_hold_runs.sh $< $(MERGE_HOLD_OUT)/bad 8.474 \
	    > $(MERGE_HOLD_OUT)/bad.log 2>&1; rc=$$?; cat $(MERGE_HOLD_OUT)/bad.log; \
	    if [ $$rc -eq 0 ]; then echo "merge-hold-probe: the bench without the monitor passed"; exit 1; fi; \
	    grep -q 'counts: none' $(MERGE_HOLD_OUT)/bad.log || { echo "merge-hold-probe: failed for another reason"; exit 1; }
	@echo "merge-hold-probe: bad input caught"

# HEAD QUEUE PROBE
# The core reset run with checks/head_queue_probe.sv bound into the derivative's head queue, which
# reports the queue at each fall of rst_n and fails unless the stall case had a beat waiting at the
# port and the read-back case had spilled beats waiting or being read. The bad input shortens the
# read-back stall to nothing, and the probe must fail.
SPILL_PROBE_OUT ?= build/spill_probe
SPILL_PROBE_LEVELS := lc lc_a1 lc_fast lc_lp
.PHONY: spill-probe spill-probe-bad $(addprefix spill-probe-,$(SPILL_PROBE_LEVELS))
spill-probe: $(addprefix spill-probe-,$(SPILL_PROBE_LEVELS))

define spill_probe_rules
$(SPILL_PROBE_OUT)/$(1)/obj/bench: FORCE
	@rm -rf $(SPILL_PROBE_OUT)/$(1)/tb && mkdir -p $(SPILL_PROBE_OUT)/$(1) && cp -r tb $(SPILL_PROBE_OUT)/$(1)/
	$(if $(LEVEL_ID_PATCH_$(1)),@patch -s -d $(SPILL_PROBE_OUT)/$(1) -p1 < $(LEVEL_ID_PATCH_$(1)) \
	    || { echo "spill-probe-$(1): $(LEVEL_ID_PATCH_$(1)) does not apply"; exit 1; })
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	    -Mdir $(SPILL_PROBE_OUT)/$(1)/obj -o bench -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    tb/sg13g2_slgcp_1.sv $(LEVEL_RTL_$(1)) $(SRAM_MODELS) $(addprefix $(SPILL_PROBE_OUT)/$(1)/,$(BENCH_FILES)) \
	    checks/head_queue_probe.sv > $(SPILL_PROBE_OUT)/$(1)/build.log 2>&1 \
	    || { grep -m5 '^%Error' $(SPILL_PROBE_OUT)/$(1)/build.log; exit 1; }

spill-probe-$(1): $(SPILL_PROBE_OUT)/$(1)/obj/bench
	@printf '%s\n' 'probe_rst_core $(RUN_rst_core)' | checks/bench_runs.sh $$< $(SPILL_PROBE_OUT)/$(1) $(call level_period,$(1)) $(1)
	@grep 'probe:' $(SPILL_PROBE_OUT)/$(1)/probe_rst_core.log
endef
$(foreach level,$(SPILL_PROBE_LEVELS),$(eval $(call spill_probe_rules,$(level))))

spill-probe-bad: $(SPILL_PROBE_OUT)/lc/obj/bench
	@printf '%s\n' 'probe_no_spill $(RUN_rst_core) +spill_stall_cycles=0' \
	    | checks/bench_runs.sh $< $(SPILL_PROBE_OUT)/lc 8.474 lc; rc=$$?; \
	    if [ $$rc -eq 0 ]; then echo "spill-probe: a read-back case without spill passed"; exit 1; fi; \
	    grep -q 'BENCH FAIL: probe: rst_n fell in the read-back case with no spilled beat' $(SPILL_PROBE_OUT)/lc/probe_no_spill.log \
	    || { echo "spill-probe: failed for another reason"; exit 1; }
	@echo "spill-probe: bad input caught"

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

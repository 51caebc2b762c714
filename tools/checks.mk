# PROJECT CHECKS
# The scan shift and reset checks run in the simulator in four states, with the kit's own cell
# and SRAM models and no timing. The decision latency harness wraps the top-level testbench and
# is built by Verilator, as sign-off builds the bench.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v)
CHECK_CELL_MODELS := $(addprefix -v $(KIT_MODELS)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# $(call four_state,TOP,SOURCES,OPTIONS)
four_state = $(SIM) sim $(2) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) --top $(1) -nospecify -DFUNCTIONAL \
    --timescale 1ns/1ps --threads 8 $(3)

# $(call verilate,TOP,FOLDER,SOURCES) builds FOLDER/TOP. The clock gate model comes from tb/,
# because Verilator can't read the kit's.
verilate = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(1) \
    -Mdir $(2) -o $(1) -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tb/sg13g2_slgcp_1.sv $(3)

# Runs of the built harness with the bench's own plusargs. Errors are counted rather than ending the
# run, so that the harness still reports its figure.
LATENCY_PERIOD ?= 8.474
verilated_run = timeout 300 $(1) +verilator+seed+1 +verilator+error+limit+1000 $(2) +period_ns=$(LATENCY_PERIOD)

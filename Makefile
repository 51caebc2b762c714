include tools/tools.mk
include tools/checks.mk
include tools/formal.mk
include tools/sim.mk
.DEFAULT_GOAL := all

DESIGN := kosciuszko
BUILD := build/flow
DESIGN_JSON := design.json

# MENDED RTL
# The register side's view of the core reset and STATUS.idle after a take are mended by the patch
# in eco/, applied to a copy of the frozen RTL in rtl/ and rtl_lc/. Every level reads the files that
# the patch changes from the copy. The copy is made before any goal, as an included file, and again
# whenever the frozen RTL or the patch changes.
M_RTL := build/rtl_mended
M_PATCH := eco/core_reset_status.patch

# Makes that start side by side share the copy under a lock.
$(M_RTL)/applied.mk: FORCE
	@mkdir -p $(M_RTL); exec 9> $(M_RTL).lock; flock 9; \
	    sha256sum $(wildcard rtl/*.sv rtl_lc/*.sv) $(M_PATCH) > $(M_RTL)/sig.new; \
	    if [ -f $@ ] && cmp -s $(M_RTL)/sig.new $(M_RTL)/sig; then rm $(M_RTL)/sig.new; exit 0; fi; \
	    rm -rf $(M_RTL)/rtl $(M_RTL)/rtl_lc && cp -r rtl rtl_lc $(M_RTL)/ \
	    && patch -s -d $(M_RTL) -p1 < $(M_PATCH) || { echo "the patch $(M_PATCH) does not apply"; exit 1; }; \
	    find $(M_RTL) -name '*.orig' -delete; mv $(M_RTL)/sig.new $(M_RTL)/sig; \
	    echo "rtl-mended: $(M_PATCH) applied to a copy in $(M_RTL)" >&2; \
	    echo '# made by the Makefile from $(M_PATCH)' > $@
include $(M_RTL)/applied.mk

.PHONY: rtl-mended
rtl-mended: $(M_RTL)/applied.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/$(DESIGN).func.sdc
CONSTRAINTS := constraints/$(DESIGN)
# Settings files sourced after flow/settings.tcl, in order, by every stage (another design's layout)
FLOW_SETTINGS :=
SETTINGS_FILES := $(strip flow/settings.tcl $(FLOW_SETTINGS))
COMMON := flow/common.tcl $(SETTINGS_FILES) $(FUNC_SDC)
# The stage that detailed placement starts from
DETAIL_PLACE_FROM := scan_stitch
SIGNOFF := signoff/$(DESIGN).toml
STREAM := klayout -b -r
STREAM_VERSION := $(shell klayout -v 2>/dev/null)

# Cells of the flat netlist counted by the top-level instance that their names begin with
UNIT_CELLS := awk '$$1 ~ /^(sg13g2_|RM_IHPSG13)/ && NF >= 2 { name = $$2; sub(/^\\/, "", name); \
    unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "top"; cells[unit]++ } \
    END { for (unit in cells) printf "%-16s %7d\n", unit, cells[unit] }'

.DELETE_ON_ERROR:
.PHONY: rtl-c eco-c all synth floorplan place route final eco power-sources handoff signoff ci-flow picture equiv equiv-b early floorplan-check check-bad signoff-ci signoff-b-ci signoff-c-ci ci clean FORCE
all: place

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its signature file
# holds the hashes of its inputs and is rewritten only when they differ.
define sign
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The router runs a stage script with FLOW_INPUT and FLOW_OUTPUT set, logging to build/flow/logs.
FLOW_ENV = $(if $(FLOW_SETTINGS),FLOW_SETTINGS="$(FLOW_SETTINGS)" )
define stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): $$(date +%T)"
	@$(FLOW_ENV)FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(PNR) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(BUILD)/logs/$(1).log; then echo "$(1): a constraint or query matches nothing"; exit 1; fi
endef

# SYNTHESIS
$(BUILD)/sig/synth: FORCE
	$(call sign,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(SYNTH_VERSION))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/sig/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	@echo "synth: $$(date +%T)"
	@rm -rf $(BUILD)/synth/stages
	@$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/logs/synth.log
	@$(UNIT_CELLS) $@ | sort -k2 -n -r > $(BUILD)/synth/units.txt

synth: $(BUILD)/synth/$(DESIGN).v

# LAYOUT STAGES
$(BUILD)/sig/floorplan: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call sign,$< flow/floorplan.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/floorplan.odb: $(BUILD)/sig/floorplan
	$(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$@)

$(BUILD)/sig/scan_swap: $(BUILD)/floorplan.odb FORCE
	$(call sign,$< flow/scan_swap.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/scan_swap.odb: $(BUILD)/sig/scan_swap
	$(call stage,scan_swap,$(BUILD)/floorplan.odb,$@)

$(BUILD)/sig/power_grid: $(BUILD)/scan_swap.odb FORCE
	$(call sign,$< flow/power_grid.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/power_grid.odb: $(BUILD)/sig/power_grid
	$(call stage,power_grid,$(BUILD)/scan_swap.odb,$@)

$(BUILD)/sig/global_place: $(BUILD)/power_grid.odb FORCE
	$(call sign,$< flow/global_place.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/global_place.odb: $(BUILD)/sig/global_place
	$(call stage,global_place,$(BUILD)/power_grid.odb,$@)

$(BUILD)/sig/scan_stitch: $(BUILD)/global_place.odb FORCE
	$(call sign,$< flow/scan_stitch.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/scan_stitch.odb: $(BUILD)/sig/scan_stitch
	$(call stage,scan_stitch,$(BUILD)/global_place.odb,$@)

$(BUILD)/sig/spare_cells: $(BUILD)/scan_stitch.odb FORCE
	$(call sign,$< flow/spare_cells.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/spare_cells.odb: $(BUILD)/sig/spare_cells
	$(call stage,spare_cells,$(BUILD)/scan_stitch.odb,$@)
	@grep -E '^spare cells' $(BUILD)/logs/spare_cells.log

$(BUILD)/sig/detail_place: $(BUILD)/$(DETAIL_PLACE_FROM).odb FORCE
	$(call sign,$< flow/detail_place.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/detail_place.odb: $(BUILD)/sig/detail_place
	$(call stage,detail_place,$(BUILD)/$(DETAIL_PLACE_FROM).odb,$@)

$(BUILD)/sig/report_placed: $(BUILD)/detail_place.odb FORCE
	$(call sign,$< flow/report_placed.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/reports/placed/summary.rpt: $(BUILD)/sig/report_placed
	@mkdir -p $(dir $@)
	$(call stage,report_placed,$(BUILD)/detail_place.odb,$(dir $@))
	@cat $@

# CLOCK TREE AND ROUTING
$(BUILD)/sig/clock_tree: $(BUILD)/detail_place.odb FORCE
	$(call sign,$< flow/clock_tree.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/clock_tree.odb: $(BUILD)/sig/clock_tree
	$(call stage,clock_tree,$(BUILD)/detail_place.odb,$@)

$(BUILD)/sig/global_route: $(BUILD)/clock_tree.odb FORCE
	$(call sign,$< flow/global_route.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/global_route.odb: $(BUILD)/sig/global_route
	$(call stage,global_route,$(BUILD)/clock_tree.odb,$@)

# The database and DEF of the routed and filled layout, which sign-off reads.
$(BUILD)/sig/detailed_route: $(BUILD)/global_route.odb FORCE
	$(call sign,$< flow/detailed_route.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/final.odb: $(BUILD)/sig/detailed_route
	$(call stage,detailed_route,$(BUILD)/global_route.odb,$@)
	@grep -E '^router violations' $(BUILD)/logs/detailed_route.log

# FINAL VIEWS AND REPORTS
$(BUILD)/sig/extract: $(BUILD)/final.odb FORCE
	$(call sign,$< flow/extract.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/final.spef: $(BUILD)/sig/extract
	$(call stage,extract,$(BUILD)/final.odb,$@)

$(BUILD)/sig/stream: $(BUILD)/final.odb FORCE
	$(call sign,$(BUILD)/final.def flow/stream.py $(SETTINGS_FILES),$(STREAM_VERSION))
$(BUILD)/final.gds: $(BUILD)/sig/stream
	@echo "stream: $$(date +%T)"
	@$(FLOW_ENV)FLOW_INPUT=$(BUILD)/final.def FLOW_OUTPUT=$@ $(STREAM) flow/stream.py > $(BUILD)/logs/stream.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/stream.log; exit 1; }
	@tail -1 $(BUILD)/logs/stream.log

# Timing at each corner and in each mode, one session each, on the extracted parasitics.
TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/final/$(mode)_$(corner).rpt))
$(BUILD)/reports/final/%.rpt: $(BUILD)/final.spef flow/report_final.tcl $(COMMON) $(CONSTRAINTS).shift.sdc
	@mkdir -p $(dir $@)
	@echo "report $*: $$(date +%T)"
	@$(FLOW_ENV)$(if $(filter-out constraints/$(DESIGN),$(CONSTRAINTS)),FLOW_CONSTRAINTS=$(CONSTRAINTS) )FLOW_INPUT=$(BUILD)/final.odb FLOW_OUTPUT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PNR) flow/report_final.tcl > $(BUILD)/logs/report_$*.log 2>&1 || { tail -20 $(BUILD)/logs/report_$*.log; exit 1; }
	@grep -E '^(worst slack|tns)' $@ | paste -sd ' ' | sed 's/^/  /'

$(BUILD)/sig/final_picture: $(BUILD)/final.odb FORCE
	$(call sign,$(BUILD)/final.def flow/picture.tcl $(SETTINGS_FILES),)
$(BUILD)/final.png: $(BUILD)/sig/final_picture
	@$(FLOW_ENV)FLOW_INPUT=$(BUILD)/final.def FLOW_OUTPUT=$@ FLOW_RESOLUTION=3.5 $(VIEWER) flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture: $@"

# Feed points of the grid for the sign-off configuration, pasted under [power] there.
POWER_SOURCES_FROM := final
power-sources: $(BUILD)/$(POWER_SOURCES_FROM).odb
	@$(FLOW_ENV)FLOW_INPUT=$< FLOW_OUTPUT=$(BUILD)/power_sources.toml $(PNR) flow/power_sources.tcl > $(BUILD)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/power_sources.log; exit 1; }
	@cat $(BUILD)/power_sources.toml

route: $(BUILD)/final.odb
final: $(BUILD)/final.gds $(BUILD)/final.png $(TIMING_VIEWS)

# STEPPING B
# The timing ECO of stepping B works on a copy of stepping A's routed layout, never on a new build.
# The copy takes the technology's cut resistance and is extracted again before repair, because
# stepping A's database keeps the platform's estimate. Stepping A's synthesized netlist stands
# beside the layout, since the ECO changes no function.
ECO_BUILD := build/flow_b
ECO_CONSTRAINTS := constraints/$(DESIGN)_b
ECO_COMMON := flow/eco_common.tcl $(COMMON) $(ECO_CONSTRAINTS).func.sdc
ECO_SIGNOFF := signoff/$(DESIGN)_b.toml

# $(call eco_stage,SCRIPT,INPUT,OUTPUT,LOG) runs a stage as above, logging to the ECO's folder.
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(4): $$(date +%T)"
	@$(FLOW_ENV)FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(PNR) flow/$(1).tcl > $(ECO_BUILD)/logs/$(4).log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/$(4).log; echo "$(4) failed, see $(ECO_BUILD)/logs/$(4).log"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(ECO_BUILD)/logs/$(4).log; then echo "$(4): a constraint or query matches nothing"; exit 1; fi
endef

$(ECO_BUILD)/sig/eco_start: $(BUILD)/final.odb FORCE
	$(call sign,$< flow/eco_start.tcl flow/eco_common.tcl $(COMMON),$(PNR_VERSION))
$(ECO_BUILD)/start.odb: $(ECO_BUILD)/sig/eco_start
	$(call eco_stage,eco_start,$(BUILD)/final.odb,$@,eco_start)

$(ECO_BUILD)/sig/extract_start: $(ECO_BUILD)/start.odb FORCE
	$(call sign,$< flow/extract.tcl $(COMMON),$(PNR_VERSION))
$(ECO_BUILD)/start.spef: $(ECO_BUILD)/sig/extract_start
	$(call eco_stage,extract,$(ECO_BUILD)/start.odb,$@,extract_start)

$(ECO_BUILD)/sig/eco_repair: $(ECO_BUILD)/start.spef FORCE
	$(call sign,$(ECO_BUILD)/start.odb $(ECO_BUILD)/start_slow.spef $(ECO_BUILD)/start_fast.spef flow/eco_repair.tcl $(ECO_COMMON),$(PNR_VERSION))
$(ECO_BUILD)/eco_repair.odb: $(ECO_BUILD)/sig/eco_repair
	$(call eco_stage,eco_repair,$(ECO_BUILD)/start.odb,$@,eco_repair)
	@grep -E '^(ECO cells|  (slow|fast) corner)' $(ECO_BUILD)/logs/eco_repair.log

$(ECO_BUILD)/sig/eco_route: $(ECO_BUILD)/eco_repair.odb FORCE
	$(call sign,$< flow/eco_route.tcl $(ECO_COMMON),$(PNR_VERSION))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/sig/eco_route
	$(call eco_stage,eco_route,$(ECO_BUILD)/eco_repair.odb,$@,eco_route)
	@grep -E '^router violations' $(ECO_BUILD)/logs/eco_route.log

$(ECO_BUILD)/sig/extract: $(ECO_BUILD)/final.odb FORCE
	$(call sign,$< flow/extract.tcl $(COMMON),$(PNR_VERSION))
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/sig/extract
	$(call eco_stage,extract,$(ECO_BUILD)/final.odb,$@,extract)

$(ECO_BUILD)/sig/stream: $(ECO_BUILD)/final.odb FORCE
	$(call sign,$(ECO_BUILD)/final.def flow/stream.py flow/settings.tcl,$(STREAM_VERSION))
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/sig/stream
	@echo "stream: $$(date +%T)"
	@FLOW_INPUT=$(ECO_BUILD)/final.def FLOW_OUTPUT=$@ $(STREAM) flow/stream.py > $(ECO_BUILD)/logs/stream.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/stream.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/stream.log

$(ECO_BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(dir $@)
	@cp $< $@

ECO_TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/reports/final/$(mode)_$(corner).rpt))
$(ECO_BUILD)/reports/final/%.rpt: $(ECO_BUILD)/final.spef flow/report_final.tcl $(ECO_COMMON) $(ECO_CONSTRAINTS).shift.sdc constraints/$(DESIGN).shift.sdc
	@mkdir -p $(dir $@)
	@echo "report $*: $$(date +%T)"
	@$(FLOW_ENV)FLOW_INPUT=$(ECO_BUILD)/final.odb FLOW_OUTPUT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLOW_CONSTRAINTS=$(ECO_CONSTRAINTS) $(PNR) flow/report_final.tcl > $(ECO_BUILD)/logs/report_$*.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/report_$*.log; exit 1; }
	@grep -E '^(worst slack|tns)' $@ | paste -sd ' ' | sed 's/^/  /'

$(ECO_BUILD)/sig/final_picture: $(ECO_BUILD)/final.odb FORCE
	$(call sign,$(ECO_BUILD)/final.def flow/picture.tcl flow/settings.tcl,)
$(ECO_BUILD)/final.png: $(ECO_BUILD)/sig/final_picture
	@$(FLOW_ENV)FLOW_INPUT=$(ECO_BUILD)/final.def FLOW_OUTPUT=$@ FLOW_RESOLUTION=3.5 $(VIEWER) flow/picture.tcl > $(ECO_BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture: $@"

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_TIMING_VIEWS)

# STEPPING C
# Stepping C fixes the west port by a functional ECO. Its RTL is the frozen RTL with the patch in
# eco/ applied to a copy, which is made again whenever the RTL or the patch changes.
C_RTL := build/rtl_c
C_PATCH := eco/cost_ready.patch
C_PATCHES := $(C_PATCH) $(M_PATCH)
C_RTL_FILES := $(addprefix $(C_RTL)/,$(patsubst $(M_RTL)/%,%,$(RTL_FILES)))

$(C_RTL)/sig: FORCE
	$(call sign,$(wildcard rtl/*.sv rtl_lc/*.sv) $(C_PATCHES),)
$(C_RTL)/applied: $(C_RTL)/sig
	@rm -rf $(C_RTL)/rtl $(C_RTL)/rtl_lc && mkdir -p $(C_RTL) && cp -r rtl rtl_lc $(C_RTL)/
	@for patch in $(C_PATCHES); do patch -s -d $(C_RTL) -p1 < $$patch || { echo "the patch $$patch does not apply"; exit 1; }; done
	@find $(C_RTL) -name '*.orig' -delete
	@echo "rtl-c: $(C_PATCHES) applied to a copy in $(C_RTL)"
	@touch $@

rtl-c: $(C_RTL)/applied

# The ECO of stepping C works on a copy of stepping B's routed layout. Its stages patch the
# netlist, place the new cells, route them, and extract and report as stepping B does.
C_BUILD := build/flow_c
C_SIGNOFF := signoff/$(DESIGN)_c.toml

# $(call c_stage,SCRIPT,INPUT,OUTPUT,LOG) runs a stage as above, logging to stepping C's folder.
define c_stage
	@mkdir -p $(C_BUILD)/logs
	@echo "$(4): $$(date +%T)"
	@FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(PNR) flow/$(1).tcl > $(C_BUILD)/logs/$(4).log 2>&1 \
	    || { tail -30 $(C_BUILD)/logs/$(4).log; echo "$(4) failed, see $(C_BUILD)/logs/$(4).log"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(C_BUILD)/logs/$(4).log; then echo "$(4): a constraint or query matches nothing"; exit 1; fi
endef

# The patched RTL, synthesized as stepping A's was: the reference of the ECO's equivalence
$(C_BUILD)/sig/synth: $(C_RTL)/applied FORCE
	$(call sign,$(C_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(SYNTH_VERSION))
$(C_BUILD)/synth/$(DESIGN).v: $(C_BUILD)/sig/synth
	@mkdir -p $(C_BUILD)/synth $(C_BUILD)/logs
	@echo "synth c: $$(date +%T)"
	@rm -rf $(C_BUILD)/synth/stages
	@$(SYNTH) $(SYNTH_SCRIPT) $(C_BUILD)/synth $(FUNC_SDC) $(C_RTL_FILES) > $(C_BUILD)/logs/synth.log 2>&1 \
	    || { tail -30 $(C_BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(C_BUILD)/logs/synth.log

$(C_BUILD)/sig/eco_c_patch: $(ECO_BUILD)/final.odb FORCE
	$(call sign,$< flow/eco_c_patch.tcl flow/eco_common.tcl $(COMMON),$(PNR_VERSION))
$(C_BUILD)/patch.odb: $(C_BUILD)/sig/eco_c_patch
	$(call c_stage,eco_c_patch,$(ECO_BUILD)/final.odb,$@,eco_c_patch)
	@grep -E '^ECO netlist' $(C_BUILD)/logs/eco_c_patch.log

$(C_BUILD)/sig/eco_c_place: $(C_BUILD)/patch.odb FORCE
	$(call sign,$< flow/eco_c_place.tcl $(ECO_COMMON),$(PNR_VERSION))
$(C_BUILD)/place.odb: $(C_BUILD)/sig/eco_c_place
	$(call c_stage,eco_c_place,$(C_BUILD)/patch.odb,$@,eco_c_place)
	@grep -E '^(placed|nets to route|(slow|fast) corner)' $(C_BUILD)/logs/eco_c_place.log

# Detailed routing is stepping B's own routing stage, which keeps every sound wire.
$(C_BUILD)/sig/eco_route: $(C_BUILD)/place.odb FORCE
	$(call sign,$< flow/eco_route.tcl $(ECO_COMMON),$(PNR_VERSION))
$(C_BUILD)/final.odb: $(C_BUILD)/sig/eco_route
	$(call c_stage,eco_route,$(C_BUILD)/place.odb,$@,eco_route)
	@grep -E '^router violations' $(C_BUILD)/logs/eco_route.log

$(C_BUILD)/sig/extract: $(C_BUILD)/final.odb FORCE
	$(call sign,$< flow/extract.tcl $(COMMON),$(PNR_VERSION))
$(C_BUILD)/final.spef: $(C_BUILD)/sig/extract
	$(call c_stage,extract,$(C_BUILD)/final.odb,$@,extract)

$(C_BUILD)/sig/stream: $(C_BUILD)/final.odb FORCE
	$(call sign,$(C_BUILD)/final.def flow/stream.py flow/settings.tcl,$(STREAM_VERSION))
$(C_BUILD)/final.gds: $(C_BUILD)/sig/stream
	@echo "stream c: $$(date +%T)"
	@FLOW_INPUT=$(C_BUILD)/final.def FLOW_OUTPUT=$@ $(STREAM) flow/stream.py > $(C_BUILD)/logs/stream.log 2>&1 \
	    || { tail -20 $(C_BUILD)/logs/stream.log; exit 1; }
	@tail -1 $(C_BUILD)/logs/stream.log

C_TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(C_BUILD)/reports/final/$(mode)_$(corner).rpt))
$(C_BUILD)/reports/final/%.rpt: $(C_BUILD)/final.spef flow/report_final.tcl $(ECO_COMMON) $(ECO_CONSTRAINTS).shift.sdc constraints/$(DESIGN).shift.sdc
	@mkdir -p $(dir $@)
	@echo "report c $*: $$(date +%T)"
	@FLOW_INPUT=$(C_BUILD)/final.odb FLOW_OUTPUT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLOW_CONSTRAINTS=$(ECO_CONSTRAINTS) $(PNR) flow/report_final.tcl > $(C_BUILD)/logs/report_$*.log 2>&1 \
	    || { tail -20 $(C_BUILD)/logs/report_$*.log; exit 1; }
	@grep -E '^(worst slack|tns)' $@ | paste -sd ' ' | sed 's/^/  /'

# The routed layout with the ECO's cells framed, and a detail round them
$(C_BUILD)/sig/final_picture: $(C_BUILD)/final.odb FORCE
	$(call sign,$(C_BUILD)/final.def flow/eco_c_picture.tcl flow/settings.tcl,)
$(C_BUILD)/final.png: $(C_BUILD)/sig/final_picture
	@FLOW_INPUT=$(C_BUILD)/final.def FLOW_OUTPUT=$@ FLOW_RESOLUTION=3.5 $(VIEWER) flow/eco_c_picture.tcl > $(C_BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(C_BUILD)/logs/final_picture.log; exit 1; }
	@grep -E '^ECO cell' $(C_BUILD)/logs/final_picture.log
	@echo "picture: $@ and $(C_BUILD)/final_detail.png"

eco-c: $(C_BUILD)/final.gds $(C_BUILD)/final.png $(C_BUILD)/synth/$(DESIGN).v $(C_TIMING_VIEWS)

# SIGN-OFF
# Every stepping, the derivative, its metal stepping A1 and its speed and low-power grades are judged
# in three chains side by side, each run in a folder and log of its own, and the project's own checks
# run after the sign-off command whatever its verdicts. Any failure fails. Four runs at once outgrew
# the machine's 47 GB, and the kernel stopped stepping C's, so the chains are A then the low-power
# grade, B then C, and the derivative then A1 and the speed grade.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=
signoff: final eco eco-c lc-final eco-lc-a1 lc-fast-final tb-lc-fast lc-lp-final tb-lc-lp
	@mkdir -p build/signoff-logs
	@status=0; \
	    { signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff -j 4 > build/signoff-logs/a.log 2>&1; a_status=$$?; \
	      signoff run $(LP_SIGNOFF_TOML) $(SIGNOFF_FLAGS) -D flow_lc=$(LC_BUILD) -D flow_lp=$(LP_ECO_BUILD) --out build/signoff-lc-lp -j 4 \
	        > build/signoff-logs/lc_lp.log 2>&1 && exit $$a_status; } & a=$$!; \
	    { signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) -D flow_a=$(BUILD) -D flow_b=$(ECO_BUILD) --out build/signoff-b -j 4 \
	        > build/signoff-logs/b.log 2>&1; b_status=$$?; \
	      signoff run $(C_SIGNOFF) $(SIGNOFF_FLAGS) -D flow_b=$(ECO_BUILD) -D flow_c=$(C_BUILD) --out build/signoff-c -j 4 \
	        > build/signoff-logs/c.log 2>&1 && exit $$b_status; } & b=$$!; \
	    { signoff run $(LC_SIGNOFF) $(SIGNOFF_FLAGS) -D flow_lc=$(LC_BUILD) --out build/signoff-lc -j 4 \
	        > build/signoff-logs/lc.log 2>&1; lc_status=$$?; \
	      signoff run $(A1_SIGNOFF) $(SIGNOFF_FLAGS) -D flow_lc=$(LC_BUILD) -D flow_a1=$(A1_BUILD) --out build/signoff-lc-a1 -j 4 \
	        > build/signoff-logs/lc_a1.log 2>&1 || lc_status=1; \
	      signoff run $(FAST_SIGNOFF) $(SIGNOFF_FLAGS) -D flow_lc=$(LC_BUILD) -D flow_fast=$(FAST_ECO_BUILD) --out build/signoff-lc-fast -j 4 \
	        > build/signoff-logs/lc_fast.log 2>&1 && exit $$lc_status; } & lc=$$!; \
	    for job in $$a $$b $$lc; do wait $$job || status=1; done; \
	    cat build/signoff-logs/a.log build/signoff-logs/b.log build/signoff-logs/c.log build/signoff-logs/lc.log build/signoff-logs/lc_a1.log \
	        build/signoff-logs/lc_fast.log build/signoff-logs/lc_lp.log; \
	    $(MAKE) --no-print-directory checks checks-b checks-c checks-lc checks-lc-a1 checks-lc-fast checks-lc-lp || status=1; \
	    exit $$status

floorplan: $(BUILD)/power_grid.odb
ci-flow: $(BUILD)/scan_stitch.odb
place: $(BUILD)/reports/placed/summary.rpt

# The derivative's layout, whose stages the section LOW-COST DERIVATIVE below runs
LC_ARRANGEMENT ?= a
LC_DESIGN_JSON ?= design_lc.json
LC_BUILD = build/flow_lc_$(LC_ARRANGEMENT)
LC_SIGNOFF := signoff/$(DESIGN)_lc.toml
ifeq ($(LC_ARRANGEMENT),a)
LC_SETTINGS := flow/settings_lc.tcl
else ifeq ($(LC_ARRANGEMENT),b)
LC_SETTINGS := flow/settings_lc.tcl flow/settings_lc_b.tcl
else
$(error LC_ARRANGEMENT must be a or b)
endif
LC_SPARE_PREFIX := spare_

# HAND-OFF VIEWS
# What the chip team integrates of each stepping, taken from its routed layout: stepping A in
# build/handoff/a, stepping B in build/handoff/b, stepping C in build/handoff/c. The timing views are written one corner a session,
# from the SDC of their mode without its driving cells: the functional view of each corner writes
# the corner's parasitics, and the scan shift view reads them. The SDCs of both modes stand alone,
# with the port delays written out as numbers for each corner.
HANDOFF := build/handoff
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# $(call handoff_views,STEPPING,BUILD,CONSTRAINTS[,SETTINGS]): SETTINGS are the layout's settings files after flow/settings.tcl
define handoff_views
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(DESIGN),.gds .v .lef .pins) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(1)/$(DESIGN)_$(corner).shift.lib \
        $(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef \
        $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).$(mode).sdc))

$(HANDOFF)/$(1)/$(DESIGN).gds: $(2)/final.gds
	@mkdir -p $$(dir $$@)
	@cp $$< $$@

$(HANDOFF)/$(1)/$(DESIGN).v: $(2)/final.odb
	@mkdir -p $$(dir $$@)
	@cp $(2)/final.v $$@

$(HANDOFF)/$(1)/$(DESIGN).pins: $(2)/final.odb flow/pin_order.tcl
	@mkdir -p $$(dir $$@)
	@tclsh flow/pin_order.tcl $(2)/final.def $$@

$(HANDOFF)/$(1)/$(DESIGN).lef: $(2)/final.odb flow/handoff.tcl flow/settings.tcl
	@mkdir -p $$(dir $$@) $(2)/logs
	@$(if $(4),FLOW_SETTINGS="$(4)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$$@ $(PNR) flow/handoff.tcl > $(2)/logs/handoff.log 2>&1 \
	    || { tail -20 $(2)/logs/handoff.log; exit 1; }
	@tail -1 $(2)/logs/handoff.log

$(2)/views/$(DESIGN).%.sdc: $(3).%.sdc constraints/$(DESIGN).%.sdc flow/view_sdc.tcl
	@mkdir -p $$(dir $$@)
	@tclsh flow/view_sdc.tcl $(3).$$*.sdc $$@

$(HANDOFF)/$(1)/$(DESIGN)_%.lib $(HANDOFF)/$(1)/$(DESIGN)_%.spef: $(2)/final.spef $(2)/views/$(DESIGN).func.sdc flow/timing_view.tcl $(COMMON)
	@mkdir -p $$(dir $$@)
	@echo "timing view $(1) $$*: $$$$(date +%T)"
	@$(if $(4),FLOW_SETTINGS="$(4)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$(HANDOFF)/$(1)/$(DESIGN)_$$*.lib FLOW_CORNER=$$* FLOW_SDC=$(2)/views/$(DESIGN).func.sdc \
	    $(PNR) flow/timing_view.tcl > $(2)/logs/timing_view_$$*.log 2>&1 \
	    || { tail -20 $(2)/logs/timing_view_$$*.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(2)/logs/timing_view_$$*.log; then \
	    echo "timing view $(1) $$*: a constraint matches nothing"; exit 1; fi
	@grep -E '^worst slack' $(2)/logs/timing_view_$$*.log | paste -sd ' ' | sed 's/^/  /'

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).shift.lib): $(HANDOFF)/$(1)/$(DESIGN)_%.shift.lib: $(HANDOFF)/$(1)/$(DESIGN)_%.spef $(2)/views/$(DESIGN).shift.sdc flow/timing_view.tcl $(COMMON)
	@echo "timing view $(1) $$* shift: $$$$(date +%T)"
	@$(if $(4),FLOW_SETTINGS="$(4)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$$* FLOW_MODE=shift FLOW_SDC=$(2)/views/$(DESIGN).shift.sdc \
	    FLOW_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$$*.spef $(PNR) flow/timing_view.tcl > $(2)/logs/timing_view_$$*_shift.log 2>&1 \
	    || { tail -20 $(2)/logs/timing_view_$$*_shift.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(2)/logs/timing_view_$$*_shift.log; then \
	    echo "timing view $(1) $$* shift: a constraint matches nothing"; exit 1; fi
	@grep -E '^worst slack' $(2)/logs/timing_view_$$*_shift.log | paste -sd ' ' | sed 's/^/  /'

$(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(1)/$(DESIGN)_%.$(mode).sdc): $(HANDOFF)/$(1)/$(DESIGN)_%.spef flow/standalone_sdc.tcl $(3).func.sdc $(3).shift.sdc $(FUNC_SDC) constraints/$(DESIGN).shift.sdc
	@for mode in $(VIEW_MODES); do \
	    $(if $(4),FLOW_SETTINGS="$(4)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$(HANDOFF)/$(1)/$(DESIGN)_$$*.$$$$mode.sdc FLOW_CORNER=$$* FLOW_SDC=$(3).$$$$mode.sdc \
	        FLOW_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$$*.spef $(PNR) flow/standalone_sdc.tcl > $(2)/logs/standalone_sdc_$$*_$$$$mode.log 2>&1 \
	        || { tail -20 $(2)/logs/standalone_sdc_$$*_$$$$mode.log; exit 1; }; \
	    tail -1 $(2)/logs/standalone_sdc_$$*_$$$$mode.log | sed 's/^/  /'; \
	done

# Arrivals of scan_en and test_mode at their loads, from the pins
$(2)/views/$(DESIGN)_%.mode_pins.txt: $(HANDOFF)/$(1)/$(DESIGN)_%.spef flow/mode_pin_arrivals.tcl $(3).func.sdc $(FUNC_SDC)
	@mkdir -p $$(dir $$@)
	@$(if $(4),FLOW_SETTINGS="$(4)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$$* FLOW_SDC=$(3).func.sdc FLOW_SPEF=$$< \
	    $(PNR) flow/mode_pin_arrivals.tcl > $(2)/logs/mode_pin_arrivals_$$*.log 2>&1 \
	    || { tail -20 $(2)/logs/mode_pin_arrivals_$$*.log; exit 1; }

VIEW_PORTS += $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(2)/views/$(DESIGN)_$(corner).$(mode).ports.tsv))
STANDALONE_PORTS += $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(2)/views/$(DESIGN)_$(corner).$(mode).standalone.tsv))
MODE_PIN_ARRIVALS += $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(DESIGN)_$(corner).mode_pins.txt)
endef

# $(call port_times,STEPPING,BUILD,CONSTRAINTS,MODE[,SETTINGS]): the block's own timing at its ports in
# one mode, on the layout and parasitics of each corner's view
define port_times
$(2)/views/$(DESIGN)_%.$(4).ports.tsv: $(HANDOFF)/$(1)/$(DESIGN)_%.spef flow/port_timing.tcl $(3).$(4).sdc constraints/$(DESIGN).$(4).sdc
	@mkdir -p $$(dir $$@)
	@$(if $(5),FLOW_SETTINGS="$(5)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$$* FLOW_SDC=$(3).$(4).sdc FLOW_SPEF=$$< \
	    $(PNR) flow/port_timing.tcl > $(2)/logs/port_timing_$$*_$(4).log 2>&1 \
	    || { tail -20 $(2)/logs/port_timing_$$*_$(4).log; exit 1; }
	@tail -1 $(2)/logs/port_timing_$$*_$(4).log | sed 's/^/  /'

$(2)/views/$(DESIGN)_%.$(4).standalone.tsv: $(HANDOFF)/$(1)/$(DESIGN)_%.$(4).sdc flow/port_timing.tcl
	@mkdir -p $$(dir $$@)
	@$(if $(5),FLOW_SETTINGS="$(5)" )FLOW_INPUT=$(2)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$$* FLOW_SDC=$$< FLOW_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$$*.spef \
	    $(PNR) flow/port_timing.tcl > $(2)/logs/port_timing_$$*_$(4)_standalone.log 2>&1 \
	    || { tail -20 $(2)/logs/port_timing_$$*_$(4)_standalone.log; exit 1; }
endef

HANDOFF_FILES :=
VIEW_PORTS :=
STANDALONE_PORTS :=
MODE_PIN_ARRIVALS :=
$(eval $(call handoff_views,a,$(BUILD),constraints/$(DESIGN)))
$(eval $(call handoff_views,b,$(ECO_BUILD),$(ECO_CONSTRAINTS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,a,$(BUILD),constraints/$(DESIGN),$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,b,$(ECO_BUILD),$(ECO_CONSTRAINTS),$(mode))))
$(eval $(call handoff_views,c,$(C_BUILD),$(ECO_CONSTRAINTS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,c,$(C_BUILD),$(ECO_CONSTRAINTS),$(mode))))
$(eval $(call handoff_views,lc,$(LC_BUILD),$(ECO_CONSTRAINTS),$(LC_SETTINGS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,lc,$(LC_BUILD),$(ECO_CONSTRAINTS),$(mode),$(LC_SETTINGS))))

# The derivative's spare cells with their locations, in um, from its routed layout
HANDOFF_FILES += $(HANDOFF)/lc/$(DESIGN).spares.tsv
$(HANDOFF)/lc/$(DESIGN).spares.tsv: $(LC_BUILD)/final.odb
	@mkdir -p $(dir $@)
	@awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	    $$1 == "-" && $$2 ~ /^$(LC_SPARE_PREFIX)/ && $$4 == "+" && $$5 == "FIXED" { \
	        printf "%s\t%s\t%.2f\t%.2f\t%s\n", $$2, $$3, $$7 / unit, $$8 / unit, $$10; count++ } \
	    END { if (!count) exit 1 }' $(LC_BUILD)/final.def > $@.body \
	    || { echo "no spare cells in $(LC_BUILD)/final.def"; exit 1; }
	@{ printf 'instance\tmaster\tx_um\ty_um\torientation\n'; cat $@.body; } > $@ && rm $@.body
	@echo "  $$(($$(wc -l < $@) - 1)) spare cells"

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && ls -l $(subst $(HANDOFF)/,,$(HANDOFF_FILES)) | awk '{ printf "  %-30s %12d\n", $$NF, $$5 }'

# Stepping C must fit where stepping B stands: its abstract and pin order equal stepping B's.
.PHONY: handoff-c-same
handoff-c-same: $(addprefix $(HANDOFF)/b/$(DESIGN),.lef .pins) $(addprefix $(HANDOFF)/c/$(DESIGN),.lef .pins)
	@status=0; for kind in lef pins; do \
	    if cmp -s $(HANDOFF)/b/$(DESIGN).$$kind $(HANDOFF)/c/$(DESIGN).$$kind; then echo "  same $$kind as stepping B"; \
	    else echo "  FAIL $$kind differs from stepping B's"; status=1; fi; \
	done; exit $$status

# The arcs of stepping C's views that differ from stepping B's, with the largest difference of each.
# Every pin and arc must stand in both. The bad input is stepping B's slow view altered as for the
# view comparison, against itself.
.PHONY: view-diff-c view-diff-c-bad
view-diff-c: $(filter $(HANDOFF)/b/%.lib $(HANDOFF)/c/%.lib,$(HANDOFF_FILES))
	@mkdir -p $(CHECKS)/views
	@status=0; for corner in $(VIEW_CORNERS); do for view in $$corner $$corner.shift; do \
	    python3 checks/view_diff.py $(HANDOFF)/b/$(DESIGN)_$$view.lib $(HANDOFF)/c/$(DESIGN)_$$view.lib "b to c $$view" \
	        > $(CHECKS)/views/diff_$$view.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/views/diff_$$view.log || { tail -3 $(CHECKS)/views/diff_$$view.log; status=1; }; \
	    head -6 $(CHECKS)/views/diff_$$view.log | grep -v -E '^(PASS|FAIL)'; \
	done; done; exit $$status

# The arcs of the derivative's views that differ from stepping C's
.PHONY: view-diff-lc
view-diff-lc: $(filter $(HANDOFF)/c/%.lib $(HANDOFF)/lc/%.lib,$(HANDOFF_FILES))
	@mkdir -p $(CHECKS)/views
	@status=0; for corner in $(VIEW_CORNERS); do for view in $$corner $$corner.shift; do \
	    python3 checks/view_diff.py --ends $(HANDOFF)/c/$(DESIGN)_$$view.lib $(HANDOFF)/lc/$(DESIGN)_$$view.lib "c to lc $$view" \
	        > $(CHECKS)/views/diff_lc_$$view.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/views/diff_lc_$$view.log || { tail -3 $(CHECKS)/views/diff_lc_$$view.log; status=1; }; \
	    head -6 $(CHECKS)/views/diff_lc_$$view.log | grep -v -E '^(PASS|FAIL)'; \
	done; done; exit $$status

view-diff-c-bad: $(HANDOFF)/b/$(DESIGN)_slow.lib
	@mkdir -p $(CHECKS)/views
	@awk -f tests/cases/view_altered.awk $< > $(CHECKS)/views/view_altered.lib
	@python3 checks/view_diff.py $< $(CHECKS)/views/view_altered.lib "altered view" > $(CHECKS)/views/diff_altered.log 2>&1; \
	    echo $$? > $(CHECKS)/views/diff_altered.log.rc
	$(call caught,$(CHECKS)/views/diff_altered.log,view difference,^FAIL altered view: arc dec_ready from clk .hold_rising)

# VIEWS AGAINST THE BLOCK
# Each timing view is held to the block's own timing at its ports, for every stepping, corner and
# mode. A difference over the tolerance, a port or arc that only one of them has, or a comparison
# that cannot run fails. The bad input is stepping A's slow functional view with one setup arc
# moved by 50 ps and one hold arc taken out, and the check must fail on it for both.
VIEW_TOLERANCE := 0.010
.PHONY: view-compare view-compare-bad sdc-pessimism mode-pin-arrivals

view-compare: $(VIEW_PORTS) $(filter %.lib,$(HANDOFF_FILES))
	@status=0; for stepping in a b c lc; do \
	    build=$$(case $$stepping in a) echo $(BUILD);; b) echo $(ECO_BUILD);; c) echo $(C_BUILD);; lc) echo $(LC_BUILD);; esac); \
	    constraints=$$([ $$stepping = a ] && echo constraints/$(DESIGN) || echo $(ECO_CONSTRAINTS)); \
	    for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	        view=$(HANDOFF)/$$stepping/$(DESIGN)_$$corner$$([ $$mode = func ] || echo .$$mode).lib; \
	        log=$$build/views/compare_$$corner.$$mode.log; \
	        tclsh checks/view_compare.tcl $$view $$build/views/$(DESIGN)_$$corner.$$mode.ports.tsv "$$stepping $$corner $$mode" \
	            $(VIEW_TOLERANCE) $$constraints.$$mode.sdc > $$log 2>&1 || { status=1; grep -v -E '^(PASS|FAIL) ' $$log | tail -3; }; \
	        grep -E '^(PASS|FAIL) ' $$log | tail -1; \
	    done; done; \
	done; exit $$status

view-compare-bad: $(BUILD)/views/$(DESIGN)_slow.func.ports.tsv $(HANDOFF)/a/$(DESIGN)_slow.lib
	@mkdir -p build/views-work
	@awk -f tests/cases/view_altered.awk $(HANDOFF)/a/$(DESIGN)_slow.lib > build/views-work/view_altered.lib
	@tclsh checks/view_compare.tcl build/views-work/view_altered.lib $(BUILD)/views/$(DESIGN)_slow.func.ports.tsv "altered view" \
	    $(VIEW_TOLERANCE) constraints/$(DESIGN).func.sdc > build/views-work/view_altered.log 2>&1; \
	    echo $$? > build/views-work/view_altered.log.rc
	@if [ $$(cat build/views-work/view_altered.log.rc) -eq 0 ]; then echo "view compare passed a bad view"; exit 1; fi
	@grep -E '^  candidate +setup/hold .* over$$|^FAIL no arc in the view: dec_ready hold' build/views-work/view_altered.log | sed 's/^/  /'
	@grep -q -E '^  candidate +setup/hold .* over$$' build/views-work/view_altered.log \
	    || { echo "view compare missed the moved arc, see build/views-work/view_altered.log"; exit 1; }
	@grep -q -E '^FAIL no arc in the view: dec_ready hold' build/views-work/view_altered.log \
	    || { echo "view compare missed the lost arc, see build/views-work/view_altered.log"; exit 1; }
	@echo "view compare: bad view caught"

# The hand-off SDCs against the block's own: the slack that each port loses with its delays
# written as numbers, for every stepping, corner and mode.
sdc-pessimism: $(VIEW_PORTS) $(STANDALONE_PORTS)
	@$(if $(FAST_VIEW_FILES),$(MAKE) --no-print-directory $(FAST_VIEW_FILES),echo "lc_fast: no views of its own yet, its SDCs are timed on A0's layout")
	@for stepping in a b c lc lc_a1 lc_fast_a0 $(if $(FAST_VIEW_FILES),lc_fast); do \
	    build=$$(case $$stepping in a) echo $(BUILD);; b) echo $(ECO_BUILD);; c) echo $(C_BUILD);; lc) echo $(LC_BUILD);; lc_a1) echo $(A1_BUILD);; \
	        lc_fast_a0) echo $(A0_FAST_CHECKS);; lc_fast) echo $(FAST_ECO_BUILD);; esac); \
	    for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	        sdcs=$$(case $$stepping in lc_fast_a0) echo $(A0_FAST_CONSTRAINTS).$$mode.sdc $(A0_FAST_VIEWS)/$(DESIGN)_$$corner.$$mode.sdc;; \
	            lc_fast) echo $(A0_FAST_CONSTRAINTS).$$mode.sdc $(HANDOFF)/lc_fast/$(DESIGN)_$$corner.$$mode.sdc;; esac); \
	        tclsh checks/sdc_pessimism.tcl $$build/views/$(DESIGN)_$$corner.$$mode.ports.tsv \
	            $$build/views/$(DESIGN)_$$corner.$$mode.standalone.tsv "$$stepping $$corner $$mode" $$sdcs || exit 1; \
	    done; done; \
	done

mode-pin-arrivals: $(MODE_PIN_ARRIVALS)
	@$(if $(FAST_MODE_PINS),$(MAKE) --no-print-directory $(FAST_MODE_PINS),echo "lc_fast: no views of its own yet")
	@for file in $^ $(FAST_MODE_PINS); do echo "$$file"; grep -E ' all ' $$file | sed 's/^/  /'; done

# PICTURE
$(BUILD)/sig/picture: $(BUILD)/detail_place.odb FORCE
	$(call sign,$(BUILD)/detail_place.def flow/picture.tcl $(SETTINGS_FILES),)
$(BUILD)/$(DESIGN).png: $(BUILD)/sig/picture
	@$(FLOW_ENV)FLOW_INPUT=$(BUILD)/detail_place.def FLOW_OUTPUT=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	@echo "picture: $@"

picture: $(BUILD)/$(DESIGN).png

# EQUIVALENCE
# The stitched netlist of the CI flow against the RTL, in functional mode.
$(BUILD)/sig/equiv: $(BUILD)/scan_stitch.odb FORCE
	$(call sign,$(BUILD)/scan_stitch.v $(RTL_FILES) $(EQUIV),$(EQUIV_VERSION))
$(BUILD)/equiv/passed: $(BUILD)/sig/equiv
	@echo "equiv: $$(date +%T)"
	@rm -f $@
	@$(EQUIV) $(BUILD)/scan_stitch.v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL_FILES) > $(BUILD)/logs/equiv.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/equiv.log; echo "equivalence not proved, see $(BUILD)/logs/equiv.log"; exit 1; }
	@tail -1 $(BUILD)/logs/equiv.log
	@touch $@

equiv: $(BUILD)/equiv/passed

# The ECO's routed netlist against the RTL, with stepping A's synthesis stages as guides. Like the
# project's checks it starts no layout stage.
equiv-b:
	$(call need,$(ECO_BUILD)/final.v $(BUILD)/synth/$(DESIGN).v,equivalence of the ECO)
	@echo "equiv-b: $$(date +%T)"
	@$(EQUIV) $(ECO_BUILD)/final.v $(BUILD)/synth/stages $(CHECKS)/equiv_b $(RTL_FILES) > $(CHECKS)/equiv_b.log 2>&1 \
	    || { tail -20 $(CHECKS)/equiv_b.log; echo "equivalence of the ECO not proved, see $(CHECKS)/equiv_b.log"; exit 1; }
	@tail -1 $(CHECKS)/equiv_b.log

# SIGN-OFF CHECKS
signoff-ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci -j 12

signoff-b-ci:
	signoff run $(ECO_SIGNOFF) --only lock,design --out build/signoff-b-ci -j 4

signoff-c-ci: rtl-c
	signoff run $(C_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-c-ci -j 12

signoff-lc-ci:
	signoff run $(LC_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-lc-ci -j 12
signoff-lc-a1-ci: rtl-lc-a1
	signoff run $(A1_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-lc-a1-ci -j 12
signoff-lc-fast-ci: tb-lc-fast
	signoff run $(FAST_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-lc-fast-ci -j 12

early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF) --early $(BUILD)/scan_stitch.def

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(BUILD)/scan_stitch.odb
	@$(FLOW_ENV)FLOW_INPUT=$(BUILD)/scan_stitch.odb $(PNR) checks/floorplan_check.tcl > $(BUILD)/logs/floorplan_check.log 2>&1 \
	    || { cat $(BUILD)/logs/floorplan_check.log | grep -v '^read '; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/logs/floorplan_check.log

# The check must fail on a layout with a mirrored SRAM turned the wrong way.
check-bad: $(BUILD)/scan_stitch.odb
	@$(FLOW_ENV)FLOW_INPUT=$(BUILD)/scan_stitch.odb FLOW_CASE=tests/cases/floorplan_bad.tcl $(PNR) checks/floorplan_check.tcl \
	    > $(BUILD)/logs/floorplan_check_bad.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "floorplan check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/logs/floorplan_check_bad.log
	@echo "floorplan check caught the bad layout"

# PROJECT CHECKS
# The targets that sign-off does not measure, on the current build. They never start a layout
# stage, and a missing input fails them. Each has a bad input in tests/cases, and its -bad target
# passes only when the check fails on that input for the expected reason.
CHECKS := build/checks
# The layout that the scan shift and hold buffer checks read
CHECKED = $(BUILD)
.PHONY: checks checks-bad scan-shift x-after-reset hold-buffers decision-latency outline-check
.PHONY: scan-shift-bad x-after-reset-bad hold-buffers-bad decision-latency-bad outline-check-bad
checks: scan-shift x-after-reset hold-buffers decision-latency outline-check reset-domains
checks-bad: scan-shift-bad x-after-reset-bad hold-buffers-bad decision-latency-bad outline-check-bad reset-domains-bad reset-domains-inline-bad

define need
	@mkdir -p $(CHECKS)
	@for file in $(1); do test -f $$file || { echo "$(2): no $$file"; exit 1; }; done
endef

# A check passes when it exits with 0 and its log holds its figure.
define passed
	@if [ $$(cat $(1).rc) -ne 0 ] || ! grep -q -E '$(3)' $(1); then \
	    grep -E '^(FAIL|ERROR|Error)|%Error|unknown|broken' $(1) | head -10; echo "$(2): FAIL, see $(1)"; exit 1; fi
	@grep -E '$(3)' $(1) | sed 's/^/  /'
	@echo "$(2): pass"
endef

# A bad input passes when the check fails on it and its log shows why.
define caught
	@if [ $$(cat $(1).rc) -eq 0 ]; then echo "$(2): the check passed a bad input, see $(1)"; exit 1; fi
	@grep -E '$(3)' $(1) | head -5 | sed 's/^/  /'; grep -q -E '$(3)' $(1) || { echo "$(2): failed for another reason, see $(1)"; exit 1; }
	@echo "$(2): bad input caught"
endef

# RTL copies with a patch from tests/cases
define patched_rtl
	@rm -rf $(1) && mkdir -p $(1)/$(dir $(M_RTL)) && cp -r rtl $(1)/ && cp -r $(M_RTL) $(1)/$(dir $(M_RTL)) \
	    && patch -s -d $(1) -p1 < $(2)
endef

# SCAN SHIFT
# The chains are traced in the final netlist, and a pattern is shifted through each of them.
define scan_shift
	@python3 checks/scan_chains.py $(1) $(CHECKS)/$(2).f > $(CHECKS)/$(2).log 2>&1 \
	    && timeout 300 $(call four_state,scan_shift,checks/scan_shift.sv $(1),-f $(CHECKS)/$(2).f) >> $(CHECKS)/$(2).log 2>&1; \
	    echo $$? > $(CHECKS)/$(2).log.rc
endef

scan-shift:
	$(call need,$(CHECKED)/final.v,scan shift)
	$(call scan_shift,$(CHECKED)/final.v,scan_shift)
	$(call passed,$(CHECKS)/scan_shift.log,scan shift,^scan shift: )

# One flop early in the netlist has its scan enable tied low, which cuts its chain in shift.
scan-shift-bad:
	$(call need,$(CHECKED)/final.v,scan shift)
	@sed -f tests/cases/scan_cut.sed $(CHECKED)/final.v > $(CHECKS)/scan_cut.v
	$(call scan_shift,$(CHECKS)/scan_cut.v,scan_cut)
	$(call caught,$(CHECKS)/scan_cut.log,scan shift,^FAIL chain)

# X AFTER RESET
define x_after_reset
	@timeout 300 $(call four_state,x_after_reset,checks/x_after_reset.sv $(1)) > $(CHECKS)/$(2).log 2>&1; echo $$? > $(CHECKS)/$(2).log.rc
endef

x-after-reset:
	$(call need,$(RTL_FILES),x after reset)
	$(call x_after_reset,$(RTL_FILES),x_after_reset)
	$(call passed,$(CHECKS)/x_after_reset.log,x after reset,^x after reset: )

# The skid buffer's output valid register without its reset
x-after-reset-bad:
	$(call patched_rtl,$(CHECKS)/reset_removed,tests/cases/reset_removed.patch)
	$(call x_after_reset,$(addprefix $(CHECKS)/reset_removed/,$(RTL_FILES)),reset_removed)
	$(call caught,$(CHECKS)/reset_removed.log,x after reset,is unknown)

# RESET DOMAINS
# In each clock, a register that a reset clears must not take data from a register that another
# reset clears at once. Each level's RTL is elaborated by Yosys with the clock gate and the SRAMs
# as black boxes. The frozen RTL fails, because its read data loads from registers that the core
# reset clears.
RESET_DOMAINS = $(CHECKS)/reset_domains
RESET_BLACK_BOXES := sg13g2_slgcp_1 RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_512x32_c2_bm_bist
RESET_LEVELS := a lc lc_fast lc_lp c lc_a1
RESET_JSON_a := design.json
RESET_JSON_lc := design_lc.json
RESET_JSON_lc_fast := design_lc_fast.json
RESET_JSON_lc_lp := design_lc_lp.json
RESET_JSON_c := eco/kosciuszko_c.json
RESET_JSON_lc_a1 := eco/kosciuszko_lc_a1.json
description_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

define reset_domains
	@mkdir -p $(RESET_DOMAINS) && rm -f $(RESET_DOMAINS)/$(2).json
	@yosys -q -l $(RESET_DOMAINS)/$(2).yosys.log -p "read_slang --keep-hierarchy --top $(DESIGN) \
	    $(addprefix --blackboxed-module ,$(RESET_BLACK_BOXES)) tb/sg13g2_slgcp_1.sv $(CHECK_SRAM_MODELS) $(1); \
	    proc; flatten -scopename; memory; opt_clean; write_json $(RESET_DOMAINS)/$(2).json" > $(RESET_DOMAINS)/$(2).log 2>&1 \
	    && python3 checks/reset_domains.py $(RESET_DOMAINS)/$(2).json >> $(RESET_DOMAINS)/$(2).log 2>&1; \
	    echo $$? > $(RESET_DOMAINS)/$(2).log.rc
endef

.PHONY: reset-domains reset-domains-bad reset-domains-inline-bad $(addprefix reset-domains-,$(RESET_LEVELS))
reset-domains: $(addprefix reset-domains-,$(RESET_LEVELS))

reset-domains-c: rtl-c
reset-domains-lc_a1: rtl-lc-a1
$(addprefix reset-domains-,$(RESET_LEVELS)): reset-domains-%:
	$(call need,$(call description_files,$(RESET_JSON_$*)),reset domains $*)
	$(call reset_domains,$(call description_files,$(RESET_JSON_$*)),$*)
	$(call passed,$(RESET_DOMAINS)/$*.log,reset domains $*,^PASS reset domains: )

# Revision A's frozen RTL, without the mended files
RESET_FROZEN_FILES = $(patsubst $(M_RTL)/%,%,$(call description_files,design.json))
reset-domains-bad:
	$(call need,$(RESET_FROZEN_FILES),reset domains)
	$(call reset_domains,$(RESET_FROZEN_FILES),frozen)
	$(call caught,$(RESET_DOMAINS)/frozen.log,reset domains,^FAIL reset domains: u_apb\.prdata_q takes data from .*u_rst_core_apb)

# The mended RTL with the core reset's pclk synchronizer written as two plain flip-flops, and with the
# commit acknowledge read in pclk without its synchronizer
RESET_INLINE = $(RESET_DOMAINS)/inline_rtl
reset-domains-inline-bad: rtl-mended
	$(call patched_rtl,$(RESET_INLINE),tests/cases/core_run_inline.patch)
	$(call reset_domains,$(addprefix $(RESET_INLINE)/,$(call description_files,design.json)),inline)
	$(call caught,$(RESET_DOMAINS)/inline.log,reset domains,^FAIL reset domains: u_apb\.core_run_meta_q takes data from u_rst_core_apb .*not the first stage of a synchronizer wrapper)
	$(call patched_rtl,$(RESET_DOMAINS)/unsynced_rtl,tests/cases/commit_ack_unsynced.patch)
	$(call reset_domains,$(addprefix $(RESET_DOMAINS)/unsynced_rtl/,$(call description_files,design.json)),unsynced)
	$(call caught,$(RESET_DOMAINS)/unsynced.log,reset domains,^FAIL reset domains: u_apb\.commit_request_q takes data from u_apb\.commit_ack_q \(clocked by clk\) and is not the first stage)

# HOLD BUFFERS
define hold_buffers
	@FLOW_INPUT=$(CHECKED)/final.odb $(1) $(PNR) checks/hold_buffers.tcl > $(CHECKS)/$(2).log 2>&1; echo $$? > $(CHECKS)/$(2).log.rc
endef

hold-buffers:
	$(call need,$(CHECKED)/final.odb,hold buffers)
	$(call hold_buffers,,hold_buffers)
	$(call passed,$(CHECKS)/hold_buffers.log,hold buffers,^PASS hold buffers: )

# Every buffer of the layout renamed in the way hold repair names its own
hold-buffers-bad:
	$(call need,$(CHECKED)/final.odb,hold buffers)
	$(call hold_buffers,FLOW_CASE=tests/cases/hold_renamed.tcl,hold_renamed)
	$(call caught,$(CHECKS)/hold_renamed.log,hold buffers,^FAIL hold buffers: )

# DECISION LATENCY
# The harness wraps the top-level testbench and runs its workload and nested cases.
# The bench's folder (A1 reads its own copy)
BENCH_DIR ?= tb
LATENCY_SOURCES = $(RTL_FILES) $(CHECK_SRAM_MODELS) $(addprefix $(BENCH_DIR)/,bench_pkg.sv apb_host.sv neighbours.sv kosciuszko_tb.sv) checks/decision_latency.sv
LATENCY_RUNS := workload nested
# The nested run takes its own case on steppings A and B. Stepping C's check adds the bench's cases
# with costs beside, before and after their last words, which A and B fail (their erratum).
LATENCY_NESTED_CASES ?= nested

$(CHECKS)/latency/decision_latency: $(LATENCY_SOURCES) tb/sg13g2_slgcp_1.sv
	@mkdir -p $(dir $@)
	@$(call verilate,decision_latency,$(dir $@),$(LATENCY_SOURCES)) > $(dir $@)build.log 2>&1 \
	    || { grep -m5 '%Error' $(dir $@)build.log; exit 1; }

# Both runs must pass the bench with no error, the harness's limit included.
define decision_latency
	@status=0; for run in $(LATENCY_RUNS); do \
	    cases=$$([ $$run = nested ] && echo $(LATENCY_NESTED_CASES) || echo $$run); \
	    $(call verilated_run,$(1),+test=$$run +case=$$cases) > $(CHECKS)/$(2)_$$run.log 2>&1 || status=1; \
	    grep -q '^BENCH PASS' $(CHECKS)/$(2)_$$run.log || status=1; \
	done; \
	cat $(addprefix $(CHECKS)/$(2)_,$(addsuffix .log,$(LATENCY_RUNS))) > $(CHECKS)/$(2).log; \
	grep -q -e '%Error' -e 'BENCH FAIL' $(CHECKS)/$(2).log && status=1; \
	[ $$(grep -c '^decision latency max' $(CHECKS)/$(2).log) -eq $(words $(LATENCY_RUNS)) ] || status=1; \
	echo $$status > $(CHECKS)/$(2).log.rc
endef

decision-latency: $(CHECKS)/latency/decision_latency
	$(call decision_latency,$<,decision_latency)
	$(call passed,$(CHECKS)/decision_latency.log,decision latency,^decision latency max)

# The first write of a merge waits four more edges.
decision-latency-bad:
	$(call patched_rtl,$(CHECKS)/late_first_write,tests/cases/late_first_write.patch)
	@mkdir -p $(CHECKS)/late_first_write/obj
	@$(call verilate,decision_latency,$(CHECKS)/late_first_write/obj,$(patsubst rtl/%,$(CHECKS)/late_first_write/rtl/%,$(LATENCY_SOURCES))) \
	    > $(CHECKS)/late_first_write/build.log 2>&1 || { grep -m5 '%Error' $(CHECKS)/late_first_write/build.log; exit 1; }
	$(call decision_latency,$(CHECKS)/late_first_write/obj/decision_latency,late_first_write)
	$(call caught,$(CHECKS)/late_first_write.log,decision latency,decision latency of [0-9]+ edges)

# OUTLINE
# Utilization is held at the floorplan, the outline and aspect on both databases, and the
# router must not have moved the outline. A metal stepping reads the floorplan of its base layers.
FLOORPLAN_DB ?= $(BUILD)/floorplan.odb
define outline
	@status=0; for stage in floorplan final; do \
	    database=$$([ $$stage = floorplan ] && echo $(FLOORPLAN_DB) || echo $(BUILD)/final.odb); \
	    FLOW_INPUT=$$database $(1) $(PNR) checks/outline_check.tcl > $(CHECKS)/$(2)_$$stage.log 2>&1 || status=1; \
	done; \
	cat $(CHECKS)/$(2)_floorplan.log $(CHECKS)/$(2)_final.log > $(CHECKS)/$(2).log; \
	for stage in floorplan final; do grep '^outline:' $(CHECKS)/$(2)_$$stage.log > $(CHECKS)/$(2)_$$stage.outline; done; \
	cmp -s $(CHECKS)/$(2)_floorplan.outline $(CHECKS)/$(2)_final.outline || { echo "FAIL outline moved after the floorplan" >> $(CHECKS)/$(2).log; status=1; }; \
	echo $$status > $(CHECKS)/$(2).log.rc
endef

outline-check:
	$(call need,$(FLOORPLAN_DB) $(BUILD)/final.odb,outline)
	$(call outline,,outline)
	$(call passed,$(CHECKS)/outline.log,outline,^(outline|PASS|placed))

# Core and die narrowed to an aspect of 1.4
outline-check-bad:
	$(call need,$(BUILD)/floorplan.odb $(BUILD)/final.odb,outline)
	$(call outline,FLOW_CASE=tests/cases/outline_bad.tcl,outline_bad)
	$(call caught,$(CHECKS)/outline_bad.log,outline,^FAIL)

# STEPPING B
# The ECO's own limits, counted from stepping A's routed database and the ECO's: at most 4% of the
# instances added, resized or moved, and the SRAMs, registers, clock tree and grid as they were.
# Each database is written out as a table, and the tables are compared. The bad inputs are tables
# written by hand, so that they need no layout. Hold buffer area and the scan shift run on the
# ECO's layout as on stepping A's.
.PHONY: checks-b checks-b-bad eco-tables eco-changes eco-fixed eco-changes-bad eco-fixed-bad
checks-b: eco-changes eco-fixed equiv-b
	@$(MAKE) --no-print-directory scan-shift hold-buffers CHECKED=$(ECO_BUILD) CHECKS=$(CHECKS)/b
checks-b-bad: eco-changes-bad eco-fixed-bad
	@$(MAKE) --no-print-directory hold-buffers-bad CHECKED=$(ECO_BUILD) CHECKS=$(CHECKS)/b

eco-tables:
	$(call need,$(BUILD)/final.odb $(ECO_BUILD)/final.odb,ECO tables)
	@for stepping in a b; do \
	    database=$$([ $$stepping = a ] && echo $(BUILD) || echo $(ECO_BUILD))/final.odb; \
	    FLOW_INPUT=$$database FLOW_OUTPUT=$(CHECKS)/layout_$$stepping.tsv $(PNR) checks/layout_table.tcl \
	        > $(CHECKS)/layout_$$stepping.log 2>&1 || { tail -20 $(CHECKS)/layout_$$stepping.log; exit 1; }; \
	done

define eco_compare
	@tclsh checks/eco_compare.tcl $(1) $(2) $(3) > $(CHECKS)/$(4).log 2>&1; echo $$? > $(CHECKS)/$(4).log.rc
endef

eco-changes: eco-tables
	$(call eco_compare,changes,$(CHECKS)/layout_a.tsv,$(CHECKS)/layout_b.tsv,eco_changes)
	$(call passed,$(CHECKS)/eco_changes.log,ECO changes,^PASS instances changed)

eco-fixed: eco-tables
	$(call eco_compare,fixed,$(CHECKS)/layout_a.tsv,$(CHECKS)/layout_b.tsv,eco_fixed)
	$(call passed,$(CHECKS)/eco_fixed.log,ECO fixed cells,^PASS)

# A hold buffer added and a cell resized, 2 of 24 instances
eco-changes-bad:
	@mkdir -p $(CHECKS)
	$(call eco_compare,changes,tests/cases/eco_start.tsv,tests/cases/eco_changed.tsv,eco_changes_bad)
	$(call caught,$(CHECKS)/eco_changes_bad.log,ECO changes,^FAIL instances changed)

# A register moved by one site and a via of the grid taken out
eco-fixed-bad:
	@mkdir -p $(CHECKS)
	$(call eco_compare,fixed,tests/cases/eco_start.tsv,tests/cases/eco_unfixed.tsv,eco_fixed_bad)
	$(call caught,$(CHECKS)/eco_fixed_bad.log,ECO fixed cells,^FAIL (registers|power grid))

# STEPPING C
# The ECO's own targets on stepping C, counted against stepping B's routed database: at most 1% of
# the instances added, resized or moved, and the SRAMs, registers, clock tree and grid as they
# were. Scan shift and hold buffers run on stepping C's layout, and the reset and decision latency
# checks on its patched RTL. The bad inputs are stepping B's tables written by hand, with a limit of
# 1%.
C_CHANGED_SHARE := 0.01
.PHONY: checks-c checks-c-bad eco-c-tables eco-c-changes eco-c-fixed eco-c-changes-bad equiv-c

checks-c: eco-c-changes eco-c-fixed equiv-c mutant-92-proof
	@$(MAKE) --no-print-directory scan-shift hold-buffers CHECKED=$(C_BUILD) CHECKS=$(CHECKS)/c
	@$(MAKE) --no-print-directory x-after-reset decision-latency RTL_FILES="$(C_RTL_FILES)" CHECKS=$(CHECKS)/c \
	    LATENCY_NESTED_CASES=nested,merge_hold,cost_beside_last,paused_last,cost_first_word
checks-c-bad: eco-c-changes-bad
	@$(MAKE) --no-print-directory hold-buffers-bad CHECKED=$(C_BUILD) CHECKS=$(CHECKS)/c

eco-c-tables:
	$(call need,$(ECO_BUILD)/final.odb $(C_BUILD)/final.odb,ECO tables)
	@for stepping in b c; do \
	    database=$$([ $$stepping = b ] && echo $(ECO_BUILD) || echo $(C_BUILD))/final.odb; \
	    FLOW_INPUT=$$database FLOW_OUTPUT=$(CHECKS)/layout_$$stepping.tsv $(PNR) checks/layout_table.tcl \
	        > $(CHECKS)/layout_$$stepping.log 2>&1 || { tail -20 $(CHECKS)/layout_$$stepping.log; exit 1; }; \
	done

eco-c-changes: eco-c-tables
	$(call eco_compare,changes,$(CHECKS)/layout_b.tsv,$(CHECKS)/layout_c.tsv $(C_CHANGED_SHARE),eco_c_changes)
	$(call passed,$(CHECKS)/eco_c_changes.log,ECO changes of stepping C,^PASS instances changed)

eco-c-fixed: eco-c-tables
	$(call eco_compare,fixed,$(CHECKS)/layout_b.tsv,$(CHECKS)/layout_c.tsv,eco_c_fixed)
	$(call passed,$(CHECKS)/eco_c_fixed.log,ECO fixed cells of stepping C,^PASS)

# A hold buffer added and a cell resized, 2 of 24 instances, against 1%
eco-c-changes-bad:
	@mkdir -p $(CHECKS)
	$(call eco_compare,changes,tests/cases/eco_start.tsv,tests/cases/eco_changed.tsv $(C_CHANGED_SHARE),eco_c_changes_bad)
	$(call caught,$(CHECKS)/eco_c_changes_bad.log,ECO changes of stepping C,^FAIL instances changed)

# The ECO's routed netlist against the patched RTL, with the patched RTL's synthesis stages as guides
equiv-c:
	$(call need,$(C_BUILD)/final.v $(C_BUILD)/synth/$(DESIGN).v,equivalence of stepping C)
	@echo "equiv-c: $$(date +%T)"
	@$(EQUIV) $(C_BUILD)/final.v $(C_BUILD)/synth/stages $(CHECKS)/equiv_c $(C_RTL_FILES) > $(CHECKS)/equiv_c.log 2>&1 \
	    || { tail -20 $(CHECKS)/equiv_c.log; echo "equivalence of stepping C not proved, see $(CHECKS)/equiv_c.log"; exit 1; }
	@tail -1 $(CHECKS)/equiv_c.log

# SAME DESIGN
# A release that changes no design compares its synthesized and routed netlists and its layouts
# with the digests of the release that it follows.
# Every level is release 1.9's (synthesized and routed netlists, DEFs and GDS), whose RTL takes the
# core reset into pclk through a sync_bit. The manifests of earlier releases hold layouts that later
# RTL replaced.
RELEASE_DIGESTS := runs/release_1.9.sha256 runs/release_1.9_a0.sha256 runs/release_1.9_grades.sha256
.PHONY: same-design same-design-bad

define same_design
	@status=0; for manifest in $(RELEASE_DIGESTS); do python3 checks/same_design.py $$manifest $(1) || status=1; done \
	    > $(CHECKS)/$(2).log 2>&1; echo $$status > $(CHECKS)/$(2).log.rc
endef

same-design:
	@mkdir -p $(CHECKS)
	$(call same_design,build,same_design)
	$(call passed,$(CHECKS)/same_design.log,same design,^(same|PASS) )

# The same build with one scan flop mirrored in the routed DEF of each level held, and each level's
# manifest must fail on its own DEF
SAME_BAD_DEFS := flow/final.def flow_b/final.def flow_c/final.def flow_lc_a/final.def flow_lc_a1/final.def \
    flow_lc_fast_eco/final.def flow_lc_lp_eco/final.def

same-design-bad:
	@rm -rf $(CHECKS)/same_bad && mkdir -p $(CHECKS)/same_bad
	@for name in $$(awk '!/^#/ { print $$2 }' $(RELEASE_DIGESTS)); do \
	    mkdir -p $(CHECKS)/same_bad/$$(dirname $$name); ln -s $(CURDIR)/build/$$name $(CHECKS)/same_bad/$$name; done
	@for name in $(SAME_BAD_DEFS); do \
	    rm $(CHECKS)/same_bad/$$name && sed -f tests/cases/def_mirrored.sed build/$$name > $(CHECKS)/same_bad/$$name; done
	$(call same_design,$(CHECKS)/same_bad,same_design_bad)
	@for name in $(SAME_BAD_DEFS); do \
	    grep -q -E "^FAIL $$name" $(CHECKS)/same_design_bad.log || { echo "same design: $$name altered and not caught"; exit 1; }; done
	$(call caught,$(CHECKS)/same_design_bad.log,same design,^FAIL [a-z_0-9]+/final.def)

# LOW-COST DERIVATIVE
# A new layout of the derivative's RTL from the same flow, in a build folder of its own. The stages
# are stepping A's, run with the derivative's design description, stepping B's constraints and a
# settings file sourced after flow/settings.tcl. A spare-cell stage runs between scan stitching and
# detailed placement. Two SRAM arrangements can be built side by side (LC_ARRANGEMENT=a or b):
# the six pairs in one column, or u_lb_mode taken out of the column.
LC_MAKE = $(MAKE) --no-print-directory BUILD=$(LC_BUILD) DESIGN_JSON=$(LC_DESIGN_JSON) FUNC_SDC=$(ECO_CONSTRAINTS).func.sdc \
    CONSTRAINTS=$(ECO_CONSTRAINTS) FLOW_SETTINGS="$(LC_SETTINGS)" DETAIL_PLACE_FROM=spare_cells

.PHONY: lc-synth lc-floorplan lc-place lc-global-route lc-final lc-power-sources lc-early lc-floorplan-check lc-check-bad
lc-synth:
	@$(LC_MAKE) synth
lc-floorplan:
	@$(LC_MAKE) floorplan
lc-place:
	@$(LC_MAKE) place picture
lc-global-route:
	@$(LC_MAKE) $(LC_BUILD)/global_route.odb
lc-final:
	@$(LC_MAKE) final picture

# The grid is complete from its own stage on, so the feed points need no routed layout.
lc-power-sources:
	@$(LC_MAKE) power-sources POWER_SOURCES_FROM=power_grid

lc-floorplan-check:
	@$(LC_MAKE) floorplan-check
lc-check-bad:
	@$(LC_MAKE) check-bad

# Global-route overflow at each channel mouth of the SRAM column, from the gcell usage that the
# router keeps in the database. The bad input is the clock-tree database, which has no global route.
LC_MOUTH_LOG = $(LC_CHECKS)/mouth_overflow_$(notdir $(LC_BUILD))
define mouth_overflow
	@mkdir -p $(LC_CHECKS)
	@FLOW_SETTINGS="$(LC_SETTINGS)" FLOW_INPUT=$(1) $(PNR) flow/mouth_overflow.tcl > $(2).log 2>&1; echo $$? > $(2).log.rc
endef

.PHONY: lc-mouth-overflow lc-mouth-overflow-bad
lc-mouth-overflow:
	$(call mouth_overflow,$(LC_BUILD)/global_route.odb,$(LC_MOUTH_LOG))
	$(call passed,$(LC_MOUTH_LOG).log,mouth overflow,^(mouth|aside|total) )
lc-mouth-overflow-bad:
	$(call mouth_overflow,$(LC_BUILD)/clock_tree.odb,$(LC_MOUTH_LOG)_bad)
	$(call caught,$(LC_MOUTH_LOG)_bad.log,mouth overflow,no global route)

# The routed layout, for the hand-off views when it is missing
ifneq ($(BUILD),$(LC_BUILD))
$(LC_BUILD)/final.odb $(LC_BUILD)/final.def $(LC_BUILD)/final.spef $(LC_BUILD)/final.gds &:
	@$(LC_MAKE) final
endif

# The derivative's project checks: scan shift through every chain, no unknown control output after
# reset, hold buffers, decision latency with stepping C's cases, outline and floorplan, the final
# netlist against the RTL, and power against stepping C. Their bad inputs are stepping A's.
LC_CHECKS := build/checks/lc
.PHONY: checks-lc equiv-final power-lc power-lc-bad
checks-lc:
	@$(LC_MAKE) CHECKS=$(LC_CHECKS) LATENCY_NESTED_CASES=nested,merge_hold,cost_beside_last,paused_last,cost_first_word \
	    scan-shift x-after-reset hold-buffers decision-latency outline-check floorplan-check equiv-final
	@$(MAKE) --no-print-directory power-lc mutant-92-proof-lc

# Stepping C's mutant 92 in the derivative's copy of the walk
.PHONY: mutant-92-proof-lc mutant-92-proof-lc-bad
mutant-92-proof-lc:
	@$(MAKE) --no-print-directory mutant-92-proof MUTANT92_DESIGN=$(LC_DESIGN_JSON) FORMAL_BUILD=build/formal/lc
mutant-92-proof-lc-bad:
	@$(MAKE) --no-print-directory mutant-92-proof-bad MUTANT92_DESIGN=$(LC_DESIGN_JSON) FORMAL_BUILD=build/formal/lc

# The routed netlist of the current build against its RTL, with its synthesis stages as guides
equiv-final:
	$(call need,$(BUILD)/final.v $(BUILD)/synth/$(DESIGN).v,equivalence of the final netlist)
	@echo "equiv-final: $$(date +%T)"
	@$(EQUIV) $(BUILD)/final.v $(BUILD)/synth/stages $(CHECKS)/equiv_final $(RTL_FILES) > $(CHECKS)/equiv_final.log 2>&1 \
	    || { tail -20 $(CHECKS)/equiv_final.log; echo "equivalence of the final netlist not proved, see $(CHECKS)/equiv_final.log"; exit 1; }
	@tail -1 $(CHECKS)/equiv_final.log

# Power of the derivative against stepping C's, both from sign-off's run of the same workload
power-lc:
	@mkdir -p $(LC_CHECKS)
	@python3 checks/power_compare.py build/signoff-c/report.json build/signoff-lc/report.json > $(LC_CHECKS)/power.log 2>&1; \
	    echo $$? > $(LC_CHECKS)/power.log.rc
	$(call passed,$(LC_CHECKS)/power.log,power against stepping C,^power )

# A report whose power figure is missing, against a report written for the test
power-lc-bad:
	@mkdir -p $(LC_CHECKS)
	@python3 checks/power_compare.py tests/cases/power_report.json tests/cases/power_missing.json > $(LC_CHECKS)/power_bad.log 2>&1; \
	    echo $$? > $(LC_CHECKS)/power_bad.log.rc
	$(call caught,$(LC_CHECKS)/power_bad.log,power against stepping C,^FAIL .*no power figure)

# Constraints, spare cells and taps on the placed layout
lc-early:
	@$(LC_MAKE) $(LC_BUILD)/detail_place.odb
	signoff run $(LC_SIGNOFF) -D flow_lc=$(LC_BUILD) --early $(LC_BUILD)/detail_place.def --out $(LC_BUILD)/signoff/early

# DERIVATIVE STEPPING A1
# The derivative's first metal stepping gives it an ID of its own. Its RTL and bench are copies of
# the derivative's with the patches in eco/ applied (the ID value, and the bench's expected ID),
# made again whenever a source or a patch changes.
A1_SOURCES := build/rtl_lc_a1
A1_PATCHES := eco/lc_a1_id.patch eco/lc_a1_expected_id.patch $(M_PATCH)
A1_DESIGN_JSON := eco/kosciuszko_lc_a1.json
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN_JSON)"))["files"]))')

$(A1_SOURCES)/sig: FORCE
	$(call sign,$(wildcard rtl/*.sv rtl_lc/*.sv tb/*.sv) $(A1_PATCHES),)
$(A1_SOURCES)/applied: $(A1_SOURCES)/sig
	@rm -rf $(A1_SOURCES)/rtl $(A1_SOURCES)/rtl_lc $(A1_SOURCES)/tb && cp -r rtl rtl_lc tb $(A1_SOURCES)/
	@for patch in $(A1_PATCHES); do patch -s -d $(A1_SOURCES) -p1 < $$patch || { echo "the patch $$patch does not apply"; exit 1; }; done
	@find $(A1_SOURCES) -name '*.orig' -delete
	@echo "rtl-lc-a1: $(A1_PATCHES) applied to copies in $(A1_SOURCES)"
	@touch $@

.PHONY: rtl-lc-a1
rtl-lc-a1: $(A1_SOURCES)/applied

# A1's ECO works on a copy of A0's routed layout in build/flow_lc_a, which must be the released A0:
# its netlists, DEF and GDS are held to its digests of release 1.8 before the first A1 stage. The
# stages map the netlist change onto A0's spare cells, route the nets that it touches, and then
# extract, stream and report as the derivative does. Every stage runs with the derivative's settings.
A1_BUILD := build/flow_lc_a1
A1_SIGNOFF := signoff/$(DESIGN)_lc_a1.toml
A0_DIGESTS := runs/release_1.9_a0.sha256
A1_ENV := FLOW_SETTINGS="$(LC_SETTINGS)"

# $(call a1_stage,SCRIPT,INPUT,OUTPUT) runs a stage, logging to A1's folder.
define a1_stage
	@mkdir -p $(A1_BUILD)/logs
	@echo "$(1): $$(date +%T)"
	@$(A1_ENV) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(PNR) flow/$(1).tcl > $(A1_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(A1_BUILD)/logs/$(1).log; echo "$(1) failed, see $(A1_BUILD)/logs/$(1).log"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(A1_BUILD)/logs/$(1).log; then echo "$(1): a constraint or query matches nothing"; exit 1; fi
endef

.PHONY: same-design-a0
same-design-a0: $(A1_BUILD)/a0_released
$(A1_BUILD)/sig/a0_released: $(LC_BUILD)/final.odb FORCE
	$(call sign,$(addprefix build/,$(shell awk '!/^#/ { print $$2 }' $(A0_DIGESTS))) $(A0_DIGESTS),)
$(A1_BUILD)/a0_released: $(A1_BUILD)/sig/a0_released
	@mkdir -p $(A1_BUILD)/logs
	@python3 checks/same_design.py $(A0_DIGESTS) build > $(A1_BUILD)/logs/a0_released.log 2>&1 \
	    || { cat $(A1_BUILD)/logs/a0_released.log; echo "A0 in $(LC_BUILD) is not the released A0"; exit 1; }
	@tail -1 $(A1_BUILD)/logs/a0_released.log
	@touch $@

# The patched RTL, synthesized as the derivative's was: the reference of A1's equivalence
$(A1_BUILD)/sig/synth: $(A1_SOURCES)/applied FORCE
	$(call sign,$(A1_RTL_FILES) $(SYNTH_SCRIPT) $(ECO_CONSTRAINTS).func.sdc,$(SYNTH_VERSION))
$(A1_BUILD)/synth/$(DESIGN).v: $(A1_BUILD)/sig/synth
	@mkdir -p $(A1_BUILD)/synth $(A1_BUILD)/logs
	@echo "synth a1: $$(date +%T)"
	@rm -rf $(A1_BUILD)/synth/stages
	@$(SYNTH) $(SYNTH_SCRIPT) $(A1_BUILD)/synth $(ECO_CONSTRAINTS).func.sdc $(A1_RTL_FILES) > $(A1_BUILD)/logs/synth.log 2>&1 \
	    || { tail -30 $(A1_BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(A1_BUILD)/logs/synth.log

$(A1_BUILD)/sig/map: $(A1_BUILD)/a0_released FORCE
	$(call sign,$(LC_BUILD)/final.odb $(LC_BUILD)/final_slow.spef $(LC_BUILD)/final_fast.spef flow/eco_lc_a1_map.tcl $(ECO_COMMON) $(LC_SETTINGS),$(PNR_VERSION))
$(A1_BUILD)/map.odb: $(A1_BUILD)/sig/map
	$(call a1_stage,eco_lc_a1_map,$(LC_BUILD)/final.odb,$@)
	@grep -E '^(ID term|term tap|spare cluster|bit [0-9]+:|transition|ECO netlist)' $(A1_BUILD)/logs/eco_lc_a1_map.log

$(A1_BUILD)/sig/route: $(A1_BUILD)/map.odb FORCE
	$(call sign,$< flow/eco_lc_a1_route.tcl $(ECO_COMMON) $(LC_SETTINGS),$(PNR_VERSION))
$(A1_BUILD)/final.odb $(A1_BUILD)/final.def $(A1_BUILD)/final.v &: $(A1_BUILD)/sig/route
	$(call a1_stage,eco_lc_a1_route,$(A1_BUILD)/map.odb,$(A1_BUILD)/final.odb)
	@grep -E '^(nets to route|fill|router violations)' $(A1_BUILD)/logs/eco_lc_a1_route.log

$(A1_BUILD)/sig/extract: $(A1_BUILD)/final.odb FORCE
	$(call sign,$< flow/extract.tcl $(COMMON) $(LC_SETTINGS),$(PNR_VERSION))
$(A1_BUILD)/final.spef: $(A1_BUILD)/sig/extract
	$(call a1_stage,extract,$(A1_BUILD)/final.odb,$@)

$(A1_BUILD)/sig/stream: $(A1_BUILD)/final.odb FORCE
	$(call sign,$(A1_BUILD)/final.def flow/stream.py $(SETTINGS_FILES) $(LC_SETTINGS),$(STREAM_VERSION))
$(A1_BUILD)/final.gds: $(A1_BUILD)/sig/stream
	@echo "stream a1: $$(date +%T)"
	@$(A1_ENV) FLOW_INPUT=$(A1_BUILD)/final.def FLOW_OUTPUT=$@ $(STREAM) flow/stream.py > $(A1_BUILD)/logs/stream.log 2>&1 \
	    || { tail -20 $(A1_BUILD)/logs/stream.log; exit 1; }
	@tail -1 $(A1_BUILD)/logs/stream.log

A1_TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(A1_BUILD)/reports/final/$(mode)_$(corner).rpt))
$(A1_BUILD)/reports/final/%.rpt: $(A1_BUILD)/final.spef flow/report_final.tcl $(ECO_COMMON) $(LC_SETTINGS) $(ECO_CONSTRAINTS).shift.sdc
	@mkdir -p $(dir $@)
	@echo "report a1 $*: $$(date +%T)"
	@$(A1_ENV) FLOW_INPUT=$(A1_BUILD)/final.odb FLOW_OUTPUT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLOW_CONSTRAINTS=$(ECO_CONSTRAINTS) $(PNR) flow/report_final.tcl > $(A1_BUILD)/logs/report_$*.log 2>&1 \
	    || { tail -20 $(A1_BUILD)/logs/report_$*.log; exit 1; }
	@grep -E '^(worst slack|tns)' $@ | paste -sd ' ' | sed 's/^/  /'

# The nets that the ECO changed and the paths through the used spares, one corner a session
A1_NET_REPORTS := $(foreach corner,slow fast,$(A1_BUILD)/reports/final/a1_nets_$(corner).rpt)
$(A1_BUILD)/reports/final/a1_nets_%.rpt: $(A1_BUILD)/final.spef flow/eco_lc_a1_nets.tcl $(COMMON) $(LC_SETTINGS)
	@mkdir -p $(dir $@)
	@$(A1_ENV) FLOW_INPUT=$(A1_BUILD)/final.odb FLOW_OUTPUT=$@ FLOW_CORNER=$* $(PNR) flow/eco_lc_a1_nets.tcl \
	    > $(A1_BUILD)/logs/a1_nets_$*.log 2>&1 || { tail -20 $(A1_BUILD)/logs/a1_nets_$*.log; exit 1; }
	@echo "  $*: $$(grep -E '^(used spares|new paths)' $@ | paste -sd ' ')"

# The routed layout with the used spare cells framed, and a detail round them
$(A1_BUILD)/sig/final_picture: $(A1_BUILD)/final.odb FORCE
	$(call sign,$(A1_BUILD)/final.def flow/eco_lc_a1_picture.tcl $(SETTINGS_FILES) $(LC_SETTINGS),)
$(A1_BUILD)/final.png: $(A1_BUILD)/sig/final_picture
	@$(A1_ENV) FLOW_INPUT=$(A1_BUILD)/final.def FLOW_OUTPUT=$@ FLOW_RESOLUTION=3.5 $(VIEWER) flow/eco_lc_a1_picture.tcl > $(A1_BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(A1_BUILD)/logs/final_picture.log; exit 1; }
	@grep -E '^used spare' $(A1_BUILD)/logs/final_picture.log
	@echo "picture: $@ and $(A1_BUILD)/final_detail.png"

.PHONY: eco-lc-a1
eco-lc-a1: $(A1_BUILD)/final.gds $(A1_BUILD)/final.png $(A1_BUILD)/synth/$(DESIGN).v $(A1_TIMING_VIEWS) $(A1_NET_REPORTS)

# A1's project checks: scan shift through every chain, no unknown control output after reset, hold
# buffers, decision latency with its own copy of the bench, the outline against A0's floorplan, and
# the routed netlist against the patched RTL. The floorplan and scan targets are those of A0's
# placed layout, which A1 keeps.
A1_CHECKS := build/checks/lc_a1
A1_MAKE = $(MAKE) --no-print-directory BUILD=$(A1_BUILD) DESIGN_JSON=$(A1_DESIGN_JSON) FUNC_SDC=$(ECO_CONSTRAINTS).func.sdc \
    CONSTRAINTS=$(ECO_CONSTRAINTS) FLOW_SETTINGS="$(LC_SETTINGS)" CHECKS=$(A1_CHECKS) BENCH_DIR=$(A1_SOURCES)/tb \
    FLOORPLAN_DB=$(LC_BUILD)/floorplan.odb
.PHONY: checks-lc-a1
checks-lc-a1: rtl-lc-a1
	@$(A1_MAKE) LATENCY_NESTED_CASES=nested,merge_hold,cost_beside_last,paused_last,cost_first_word \
	    scan-shift x-after-reset hold-buffers decision-latency outline-check equiv-final
	@$(LC_MAKE) floorplan-check

# A1'S HAND-OFF
# A1's views come from its routed layout as the derivative's do, into build/handoff/lc_a1. Its
# spare list leaves out the cells that the ECO used, which the script finds on the routed database.
$(eval $(call handoff_views,lc_a1,$(A1_BUILD),$(ECO_CONSTRAINTS),$(LC_SETTINGS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,lc_a1,$(A1_BUILD),$(ECO_CONSTRAINTS),$(mode),$(LC_SETTINGS))))
sdc-pessimism: $(filter $(A1_BUILD)/%,$(VIEW_PORTS) $(STANDALONE_PORTS))
mode-pin-arrivals: $(filter $(A1_BUILD)/%,$(MODE_PIN_ARRIVALS))

HANDOFF_FILES += $(HANDOFF)/lc_a1/$(DESIGN).spares.tsv
$(HANDOFF)/lc_a1/$(DESIGN).spares.tsv: $(A1_BUILD)/final.odb flow/spare_list.tcl $(LC_SETTINGS)
	@mkdir -p $(dir $@) $(A1_BUILD)/logs
	@$(A1_ENV) FLOW_INPUT=$(A1_BUILD)/final.odb FLOW_OUTPUT=$@ $(PNR) flow/spare_list.tcl > $(A1_BUILD)/logs/spare_list.log 2>&1 \
	    || { tail -20 $(A1_BUILD)/logs/spare_list.log; exit 1; }
	@grep -E '^(used spare|spare cells)' $(A1_BUILD)/logs/spare_list.log | sed 's/^/  /'

# MASKS
# The masks that A1 changes, from a layer-by-layer XOR of the released A0's GDS and A1's. Any layer
# but metal and via that differs fails the list. The comparison flattens only the windows round
# the instances and top-level shapes that differ, and takes about 20 s where a flat XOR of every
# layer took 7 minutes and 4 GB.
MASK_PYTHON := $(or $(PYTHON_EXE),python3)
MASK_CASES := $(A1_CHECKS)/mask_cases

HANDOFF_FILES += $(HANDOFF)/lc_a1/$(DESIGN).masks.tsv
$(HANDOFF)/lc_a1/$(DESIGN).masks.tsv: $(A1_BUILD)/a0_released $(A1_BUILD)/final.gds checks/mask_list.py
	@mkdir -p $(dir $@) $(A1_CHECKS)
	@$(MASK_PYTHON) checks/mask_list.py $(LC_BUILD)/final.gds $(A1_BUILD)/final.gds $@ > $(A1_CHECKS)/masks.log 2>&1; \
	    echo $$? > $(A1_CHECKS)/masks.log.rc
	$(call passed,$(A1_CHECKS)/masks.log,mask list,^(  |PASS ))

A1_HANDOFF_FILES := $(filter $(HANDOFF)/lc_a1/%,$(HANDOFF_FILES))
handoff: $(A1_HANDOFF_FILES)

.PHONY: handoff-lc-a1 mask-list mask-list-bad mask-list-ci view-compare-lc-a1 view-diff-lc-a1
handoff-lc-a1: $(A1_HANDOFF_FILES)
	@cd $(HANDOFF) && ls -l $(subst $(HANDOFF)/,,$(A1_HANDOFF_FILES)) | awk '{ printf "  %-30s %12d\n", $$NF, $$5 }'

mask-list: $(HANDOFF)/lc_a1/$(DESIGN).masks.tsv
	@awk -F '\t' '!/^#/ { printf "  %-18s %-6s %-6s %7s %10s %10s %6s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' $<

# A copy of A0's GDS with one NAND2 moved by a site, against A0's own
mask-list-bad:
	$(call need,$(LC_BUILD)/final.gds,mask list)
	@mkdir -p $(A1_CHECKS)
	@$(MASK_PYTHON) tests/cases/gds_cell_moved.py $(LC_BUILD)/final.gds $(A1_CHECKS)/cell_moved.gds > $(A1_CHECKS)/masks_bad.log 2>&1 \
	    && $(MASK_PYTHON) checks/mask_list.py $(LC_BUILD)/final.gds $(A1_CHECKS)/cell_moved.gds $(A1_CHECKS)/cell_moved.masks.tsv \
	        >> $(A1_CHECKS)/masks_bad.log 2>&1; \
	    echo $$? > $(A1_CHECKS)/masks_bad.log.rc; rm -f $(A1_CHECKS)/cell_moved.gds
	$(call caught,$(A1_CHECKS)/masks_bad.log,mask list,^FAIL (Activ|GatPoly)\.drawing )

# $(call mask_case,CASE,VERDICT,LAYERS): one pair that tests/cases/gds_masks.py writes, its verdict
# and the layers that its list must hold, none where a file can't be read. The shapes must be those
# of a flat XOR.
define mask_case
	@$(MASK_PYTHON) checks/mask_list.py $(MASK_CASES)/base.gds $(MASK_CASES)/$(1).gds $(MASK_CASES)/$(1).tsv \
	    > $(MASK_CASES)/$(1).log 2>&1; status=$$?; verdict=$$([ $$status -eq 0 ] && echo pass || echo fail); \
	    layers=$$(grep -s -v '^#' $(MASK_CASES)/$(1).tsv | tail -n +2 | cut -f1 | paste -sd ' ' -); \
	    if [ "$$verdict" != $(2) ] || [ "$$layers" != "$(3)" ] \
	        || ! grep -q -E '^$(if $(3),$(if $(filter pass,$(2)),PASS,FAIL) masks:,FAIL cannot read) ' $(MASK_CASES)/$(1).log; then \
	        cat $(MASK_CASES)/$(1).log; echo "mask list: $(1) gave $$verdict with '$$layers', expected $(2) with '$(3)'"; exit 1; fi
	@if [ -n "$(3)" ]; then \
	    $(MASK_PYTHON) checks/mask_list.py --flat $(MASK_CASES)/base.gds $(MASK_CASES)/$(1).gds $(MASK_CASES)/$(1).flat.tsv > /dev/null 2>&1; \
	    grep -v '^#' $(MASK_CASES)/$(1).tsv | awk -F '\t' '$$4 > 0' | cut -f 1-5 > $(MASK_CASES)/$(1).shapes; \
	    grep -v '^#' $(MASK_CASES)/$(1).flat.tsv | cut -f 1-5 | diff $(MASK_CASES)/$(1).shapes - \
	        || { echo "mask list: $(1) differs from a flat XOR"; exit 1; }; fi
	@echo "  $(1): $(2)$(if $(3), ($(3)))"
endef

mask-list-ci:
	@rm -rf $(MASK_CASES)
	@$(MASK_PYTHON) tests/cases/gds_masks.py $(MASK_CASES) > /dev/null
	$(call mask_case,metal,pass,Metal2.drawing Via1.drawing)
	$(call mask_case,moved,fail,Activ.drawing GatPoly.drawing Cont.drawing Metal1.drawing Metal1.pin pSD.drawing NWell.drawing)
	$(call mask_case,gatpoly,fail,GatPoly.drawing)
	$(call mask_case,no_top,fail,)
	$(call mask_case,not_gds,fail,)
	@echo "mask list: every case as expected"

ci: mask-list-ci

# A1's views against its own port timing, as make view-compare holds the others
view-compare: view-compare-lc-a1
view-compare-lc-a1: $(filter $(A1_BUILD)/%,$(VIEW_PORTS)) $(filter $(HANDOFF)/lc_a1/%.lib,$(HANDOFF_FILES))
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    view=$(HANDOFF)/lc_a1/$(DESIGN)_$$corner$$([ $$mode = func ] || echo .$$mode).lib; \
	    log=$(A1_BUILD)/views/compare_$$corner.$$mode.log; \
	    tclsh checks/view_compare.tcl $$view $(A1_BUILD)/views/$(DESIGN)_$$corner.$$mode.ports.tsv "lc_a1 $$corner $$mode" \
	        $(VIEW_TOLERANCE) $(ECO_CONSTRAINTS).$$mode.sdc > $$log 2>&1 || { status=1; grep -v -E '^(PASS|FAIL) ' $$log | tail -3; }; \
	    grep -E '^(PASS|FAIL) ' $$log | tail -1; \
	done; done; exit $$status

# The arcs of A1's views that differ from A0's
view-diff-lc-a1: $(filter $(HANDOFF)/lc/%.lib $(HANDOFF)/lc_a1/%.lib,$(HANDOFF_FILES))
	@mkdir -p $(CHECKS)/views
	@status=0; for corner in $(VIEW_CORNERS); do for view in $$corner $$corner.shift; do \
	    python3 checks/view_diff.py $(HANDOFF)/lc/$(DESIGN)_$$view.lib $(HANDOFF)/lc_a1/$(DESIGN)_$$view.lib "lc to lc_a1 $$view" \
	        > $(CHECKS)/views/diff_lc_a1_$$view.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/views/diff_lc_a1_$$view.log || { tail -3 $(CHECKS)/views/diff_lc_a1_$$view.log; status=1; }; \
	    grep -v -E '^(PASS|FAIL)' $(CHECKS)/views/diff_lc_a1_$$view.log | head -8; \
	done; done; exit $$status

# DERIVATIVE SPEED GRADE: A0 AT 6.734 NS
# The released A0 layout timed with the fast grade's constraints, one session for each mode and
# corner, with every failing endpoint put into a cause group. An endpoint that no group takes fails
# the target. The bad input is the set of groups without the head queue.
A0_LAYOUT := build/flow_lc_a
A0_SETTINGS := flow/settings_lc.tcl
A0_FAST_CHECKS := build/checks/lc_fast
A0_FAST_CONSTRAINTS := constraints/$(DESIGN)_lc_fast
A0_FAST_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(A0_FAST_CHECKS)/a0_timing_$(mode)_$(corner).rpt))

# $(call a0_fast_timing,MODE,CORNER,REPORT[,RULES])
define a0_fast_timing
	@mkdir -p $(A0_FAST_CHECKS)
	@echo "A0 timing $(1) $(2): $$(date +%T)"
	@FLOW_SETTINGS="$(A0_SETTINGS)" FLOW_INPUT=$(A0_LAYOUT)/final.odb FLOW_OUTPUT=$(3) FLOW_MODE=$(1) FLOW_CORNER=$(2) \
	    FLOW_CONSTRAINTS=$(A0_FAST_CONSTRAINTS) $(if $(4),FLOW_RULES=$(4) )$(PNR) flow/lc_fast_a0_timing.tcl \
	    > $(3:.rpt=.log) 2>&1; echo $$? > $(3:.rpt=.log).rc
	@if grep -E '$(PNR_UNMATCHED)' $(3:.rpt=.log); then echo "A0 timing $(1) $(2): a constraint or query matches nothing"; exit 1; fi
endef

.PHONY: lc-fast-a0-timing lc-fast-a0-timing-bad
lc-fast-a0-timing: $(A0_FAST_REPORTS)
	@for report in $^; do echo "$$report"; \
	    grep -E '^(setup|hold|group|reset input|core reset|crossing|u_lb|  slow|  fast|[a-zA-Z]+ ports|  [a-zA-Z]+ (in|out)puts|unassigned)' $$report \
	        | sed -E 's/^/  /; s/  worst at .*//'; done

$(A0_FAST_CHECKS)/a0_timing_%.rpt: $(A0_LAYOUT)/final.odb $(A0_LAYOUT)/final_slow.spef $(A0_LAYOUT)/final_fast.spef \
    flow/lc_fast_a0_timing.tcl $(COMMON) $(A0_SETTINGS) $(A0_FAST_CONSTRAINTS).func.sdc $(A0_FAST_CONSTRAINTS).shift.sdc
	$(call a0_fast_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)
	$(call passed,$(@:.rpt=.log),A0 timing $*,^unassigned endpoints 0$$)

lc-fast-a0-timing-bad:
	$(call a0_fast_timing,func,slow,$(A0_FAST_CHECKS)/a0_timing_bad.rpt,tests/cases/lc_fast_rules_no_queue.tcl)
	$(call caught,$(A0_FAST_CHECKS)/a0_timing_bad.log,A0 timing groups,^unassigned endpoints [1-9])

# The fast grade's SDCs on A0's layout and timing views, for the hand-off SDC check before the fast
# grade has a layout of its own. Each SDC is written out for the corner as the hand-off does it.
A0_FAST_VIEWS := $(A0_FAST_CHECKS)/views
A0_FAST_PORTS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(A0_FAST_VIEWS)/$(DESIGN)_$(corner).$(mode).ports.tsv))

# $(call a0_fast_port_times,CORNER,MODE)
define a0_fast_port_times
$(A0_FAST_VIEWS)/$(DESIGN)_$(1).$(2).ports.tsv: $(HANDOFF)/lc/$(DESIGN)_$(1).spef flow/port_timing.tcl $(A0_FAST_CONSTRAINTS).$(2).sdc
	@mkdir -p $$(dir $$@)
	@FLOW_SETTINGS="$(A0_SETTINGS)" FLOW_INPUT=$(A0_LAYOUT)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$(1) FLOW_SDC=$(A0_FAST_CONSTRAINTS).$(2).sdc \
	    FLOW_SPEF=$$< $(PNR) flow/port_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $$@.log; then echo "$$@: a constraint matches nothing"; exit 1; fi

$(A0_FAST_VIEWS)/$(DESIGN)_$(1).$(2).sdc: $(HANDOFF)/lc/$(DESIGN)_$(1).spef flow/standalone_sdc.tcl $(A0_FAST_CONSTRAINTS).$(2).sdc
	@mkdir -p $$(dir $$@)
	@FLOW_SETTINGS="$(A0_SETTINGS)" FLOW_INPUT=$(A0_LAYOUT)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$(1) FLOW_SDC=$(A0_FAST_CONSTRAINTS).$(2).sdc \
	    FLOW_SPEF=$$< $(PNR) flow/standalone_sdc.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(A0_FAST_VIEWS)/$(DESIGN)_$(1).$(2).standalone.tsv: $(A0_FAST_VIEWS)/$(DESIGN)_$(1).$(2).sdc flow/port_timing.tcl
	@FLOW_SETTINGS="$(A0_SETTINGS)" FLOW_INPUT=$(A0_LAYOUT)/final.odb FLOW_OUTPUT=$$@ FLOW_CORNER=$(1) FLOW_SDC=$$< \
	    FLOW_SPEF=$(HANDOFF)/lc/$(DESIGN)_$(1).spef $(PNR) flow/port_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call a0_fast_port_times,$(corner),$(mode)))))
sdc-pessimism: $(A0_FAST_PORTS) $(A0_FAST_PORTS:.ports.tsv=.standalone.tsv)

# The check also holds every exception of the fast grade's SDCs, with its reason, in the hand-off
# SDC. The bad input is the slow functional hand-off SDC with the clk to pclk bound loosened.
.PHONY: sdc-pessimism-fast-bad
sdc-pessimism-fast-bad: $(A0_FAST_VIEWS)/$(DESIGN)_slow.func.ports.tsv $(A0_FAST_VIEWS)/$(DESIGN)_slow.func.standalone.tsv
	@sed -f tests/cases/sdc_crossing_loosened.sed $(A0_FAST_VIEWS)/$(DESIGN)_slow.func.sdc > $(A0_FAST_CHECKS)/crossing_loosened.sdc
	@tclsh checks/sdc_pessimism.tcl $(A0_FAST_VIEWS)/$(DESIGN)_slow.func.ports.tsv $(A0_FAST_VIEWS)/$(DESIGN)_slow.func.standalone.tsv \
	    "loosened crossing" $(A0_FAST_CONSTRAINTS).func.sdc $(A0_FAST_CHECKS)/crossing_loosened.sdc > $(A0_FAST_CHECKS)/crossing_loosened.log 2>&1; \
	    echo $$? > $(A0_FAST_CHECKS)/crossing_loosened.log.rc
	$(call caught,$(A0_FAST_CHECKS)/crossing_loosened.log,hand-off SDC exceptions,^FAIL loosened crossing: the hand-off SDC lacks .set_max_delay 6.5 .* -to .get_clocks pclk)

# The hand-off SDC check and the mode pin arrivals take the fast grade's own views once the
# section below wires them, and until then sdc-pessimism times its SDCs on A0's layout alone.
FAST_VIEW_FILES = $(filter $(FAST_ECO_BUILD)/%,$(VIEW_PORTS) $(STANDALONE_PORTS))
FAST_MODE_PINS = $(filter-out $^,$(filter $(FAST_ECO_BUILD)/%,$(MODE_PIN_ARRIVALS)))

# DERIVATIVE SPEED GRADE: LAYOUT
# The derivative at 148.5 MHz is a new layout from synthesis, with the derivative's stages and
# floorplan, its own constraints and a settings file after the derivative's. The floorplan stage
# holds it to A0's core while its cells fit (the area gate). Its routed layout in
# build/flow_lc_fast then takes stepping B's ECO stages, which repair the last setup, slew and hold
# misses on extracted parasitics and route the changed nets, into build/flow_lc_fast_eco.
FAST_DESIGN_JSON ?= design_lc_fast.json
FAST_BUILD ?= build/flow_lc_fast
FAST_ECO_BUILD ?= build/flow_lc_fast_eco
FAST_CONSTRAINTS := constraints/$(DESIGN)_lc_fast
FAST_SETTINGS := flow/settings_lc.tcl flow/settings_lc_fast.tcl
FAST_SIGNOFF := signoff/$(DESIGN)_lc_fast.toml
LC_FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_DESIGN_JSON) FUNC_SDC=$(FAST_CONSTRAINTS).func.sdc \
    CONSTRAINTS=$(FAST_CONSTRAINTS) FLOW_SETTINGS="$(FAST_SETTINGS)" DETAIL_PLACE_FROM=spare_cells
LC_FAST_ECO_MAKE = $(LC_FAST_MAKE) ECO_BUILD=$(FAST_ECO_BUILD) ECO_CONSTRAINTS=$(FAST_CONSTRAINTS)

.PHONY: lc-fast-synth lc-fast-floorplan lc-fast-place lc-fast-global-route lc-fast-route lc-fast-final lc-fast-early
lc-fast-synth:
	@$(LC_FAST_MAKE) synth
lc-fast-floorplan:
	@$(LC_FAST_MAKE) floorplan
lc-fast-place:
	@$(LC_FAST_MAKE) place picture
lc-fast-global-route:
	@$(LC_FAST_MAKE) $(FAST_BUILD)/global_route.odb
lc-fast-route:
	@$(LC_FAST_MAKE) route
lc-fast-final:
	@$(LC_FAST_ECO_MAKE) eco

# Feed points of the fast grade's grid, which its wider core moves
lc-fast-power-sources:
	@$(LC_FAST_MAKE) power-sources POWER_SOURCES_FROM=power_grid

# Constraints, spare cells and taps on the placed layout
lc-fast-early:
	@$(LC_FAST_MAKE) $(FAST_BUILD)/detail_place.odb
	signoff run $(FAST_SIGNOFF) -D flow_fast=$(FAST_BUILD) --early $(FAST_BUILD)/detail_place.def --out $(FAST_BUILD)/signoff/early

# The routed layout after the ECO, for the hand-off views when it is missing
ifeq ($(filter $(FAST_ECO_BUILD),$(ECO_BUILD) $(BUILD)),)
$(FAST_ECO_BUILD)/final.odb $(FAST_ECO_BUILD)/final.def $(FAST_ECO_BUILD)/final.spef $(FAST_ECO_BUILD)/final.gds &:
	@$(LC_FAST_ECO_MAKE) eco
endif

# HAND-OFF OF THE FAST GRADE
# Views from the layout after the ECO, into build/handoff/lc_fast, with the spare cells from its DEF
$(eval $(call handoff_views,lc_fast,$(FAST_ECO_BUILD),$(FAST_CONSTRAINTS),$(FAST_SETTINGS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,lc_fast,$(FAST_ECO_BUILD),$(FAST_CONSTRAINTS),$(mode),$(FAST_SETTINGS))))

HANDOFF_FILES += $(HANDOFF)/lc_fast/$(DESIGN).spares.tsv
$(HANDOFF)/lc_fast/$(DESIGN).spares.tsv: $(FAST_ECO_BUILD)/final.odb flow/spare_list.tcl $(FAST_SETTINGS)
	@mkdir -p $(dir $@) $(FAST_ECO_BUILD)/logs
	@FLOW_SETTINGS="$(FAST_SETTINGS)" FLOW_INPUT=$(FAST_ECO_BUILD)/final.odb FLOW_OUTPUT=$@ $(PNR) flow/spare_list.tcl \
	    > $(FAST_ECO_BUILD)/logs/spare_list.log 2>&1 || { tail -20 $(FAST_ECO_BUILD)/logs/spare_list.log; exit 1; }
	@grep -E '^(used spare|spare cells)' $(FAST_ECO_BUILD)/logs/spare_list.log | sed 's/^/  /'

FAST_HANDOFF_FILES := $(filter $(HANDOFF)/lc_fast/%,$(HANDOFF_FILES))
handoff: $(FAST_HANDOFF_FILES)
.PHONY: handoff-lc-fast view-compare-lc-fast view-diff-lc-fast
handoff-lc-fast: $(FAST_HANDOFF_FILES)
	@cd $(HANDOFF) && ls -l $(subst $(HANDOFF)/,,$(FAST_HANDOFF_FILES)) | awk '{ printf "  %-30s %12d\n", $$NF, $$5 }'

# The fast grade's views against its own port timing, as make view-compare holds the others
view-compare: view-compare-lc-fast
view-compare-lc-fast: $(filter $(FAST_ECO_BUILD)/%,$(VIEW_PORTS)) $(filter $(HANDOFF)/lc_fast/%.lib,$(HANDOFF_FILES))
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    view=$(HANDOFF)/lc_fast/$(DESIGN)_$$corner$$([ $$mode = func ] || echo .$$mode).lib; \
	    log=$(FAST_ECO_BUILD)/views/compare_$$corner.$$mode.log; \
	    tclsh checks/view_compare.tcl $$view $(FAST_ECO_BUILD)/views/$(DESIGN)_$$corner.$$mode.ports.tsv "lc_fast $$corner $$mode" \
	        $(VIEW_TOLERANCE) $(FAST_CONSTRAINTS).$$mode.sdc > $$log 2>&1 || { status=1; grep -v -E '^(PASS|FAIL) ' $$log | tail -3; }; \
	    grep -E '^(PASS|FAIL) ' $$log | tail -1; \
	done; done; exit $$status

# The arcs of the fast grade's views that differ from A0's, and its abstract's outline and pins
# against A0's
view-diff-lc-fast: $(filter $(HANDOFF)/lc/%.lib $(HANDOFF)/lc_fast/%.lib $(HANDOFF)/lc/%.lef $(HANDOFF)/lc_fast/%.lef,$(HANDOFF_FILES))
	@mkdir -p $(CHECKS)/views
	@status=0; for corner in $(VIEW_CORNERS); do for view in $$corner $$corner.shift; do \
	    python3 checks/view_diff.py --ends $(HANDOFF)/lc/$(DESIGN)_$$view.lib $(HANDOFF)/lc_fast/$(DESIGN)_$$view.lib "lc to lc_fast $$view" \
	        > $(CHECKS)/views/diff_lc_fast_$$view.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/views/diff_lc_fast_$$view.log || { tail -3 $(CHECKS)/views/diff_lc_fast_$$view.log; status=1; }; \
	    grep -v -E '^(PASS|FAIL)' $(CHECKS)/views/diff_lc_fast_$$view.log | head -8; \
	done; done; \
	python3 checks/lef_compare.py $(HANDOFF)/lc/$(DESIGN).lef $(HANDOFF)/lc_fast/$(DESIGN).lef > $(CHECKS)/views/lef_lc_fast.log 2>&1 || status=1; \
	cat $(CHECKS)/views/lef_lc_fast.log; exit $$status

# A0's abstract with two west pins swapped, against A0's own
.PHONY: lef-compare-bad
lef-compare-bad: $(HANDOFF)/lc/$(DESIGN).lef
	@mkdir -p $(CHECKS)/views
	@sed -f tests/cases/lef_pins_swapped.sed $< > $(CHECKS)/views/lef_swapped.lef
	@python3 checks/lef_compare.py $< $(CHECKS)/views/lef_swapped.lef > $(CHECKS)/views/lef_swapped.log 2>&1; \
	    echo $$? > $(CHECKS)/views/lef_swapped.log.rc
	$(call caught,$(CHECKS)/views/lef_swapped.log,abstract compare,^FAIL west side: pins or order differ)


# DERIVATIVE SPEED GRADE: CHECKS
# The fast grade's project checks. The routed layout is the one after the ECO stage, while the
# floorplan, scan stitching and synthesis stages are read from the layout before it. The routed
# netlist is proved against the fast RTL as stepping B's is, with those synthesis stages as guides.
# Like the other project checks they start no layout stage, and a missing input fails them. The
# bench is the copy that the design description names, which expects the fast grade's ID.
FAST_CHECKS := build/checks/lc_fast
FAST_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN_JSON)"))["files"]))')
FAST_BENCH_DIR := $(shell python3 -c 'import json, os; print(os.path.dirname(json.load(open("$(FAST_DESIGN_JSON)"))["bench"]["files"][0]))')
FAST_NESTED_CASES := nested,merge_hold,cost_beside_last,paused_last,cost_first_word
FAST_ENV := FLOW_SETTINGS="$(FAST_SETTINGS)"

.PHONY: checks-lc-fast checks-lc-fast-bad lc-fast-area-gate lc-fast-area-gate-bad lc-fast-floorplan-check lc-fast-check-bad
.PHONY: power-lc-fast power-lc-fast-bad lc-fast-x-after-reset-bad
checks-lc-fast: lc-fast-area-gate lc-fast-floorplan-check power-lc-fast
	@$(LC_FAST_ECO_MAKE) CHECKS=$(FAST_CHECKS) CHECKED=$(FAST_ECO_BUILD) scan-shift hold-buffers equiv-b
	@$(MAKE) --no-print-directory tb-lc-fast
	@$(LC_FAST_MAKE) CHECKS=$(FAST_CHECKS) BENCH_DIR=$(FAST_BENCH_DIR) LATENCY_NESTED_CASES=$(FAST_NESTED_CASES) LATENCY_PERIOD=6.734 \
	    x-after-reset decision-latency
	@$(LC_FAST_MAKE) CHECKS=$(FAST_CHECKS) BUILD=$(FAST_ECO_BUILD) FLOORPLAN_DB=$(FAST_BUILD)/floorplan.odb outline-check

# The outline's bad input narrows both databases of the layout before the ECO, since the ECO
# build keeps no floorplan of its own.
checks-lc-fast-bad: lc-fast-area-gate-bad lc-fast-check-bad power-lc-fast-bad lc-fast-x-after-reset-bad
	@$(LC_FAST_ECO_MAKE) CHECKS=$(FAST_CHECKS) CHECKED=$(FAST_ECO_BUILD) scan-shift-bad hold-buffers-bad
	@$(MAKE) --no-print-directory tb-lc-fast
	@$(LC_FAST_MAKE) CHECKS=$(FAST_CHECKS) BENCH_DIR=$(FAST_BENCH_DIR) LATENCY_NESTED_CASES=$(FAST_NESTED_CASES) LATENCY_PERIOD=6.734 \
	    decision-latency-bad outline-check-bad

# AREA GATE
# Cells after scan, SRAMs and the mouth blockages, measured on the floorplan database, must fill at
# most 0.560 of the core, and the core must be A0's, or A0's height with the least whole number of
# sites added to its width that brings them to 0.560.
define area_gate
	@mkdir -p $(FAST_CHECKS)
	@$(FAST_ENV) FLOW_INPUT=$(FAST_BUILD)/floorplan.odb $(1) $(PNR) checks/area_gate.tcl > $(FAST_CHECKS)/$(2).log 2>&1; \
	    echo $$? > $(FAST_CHECKS)/$(2).log.rc
endef

lc-fast-area-gate:
	$(call need,$(FAST_BUILD)/floorplan.odb,area gate)
	$(call area_gate,,area_gate)
	$(call passed,$(FAST_CHECKS)/area_gate.log,area gate,^(cells|SRAMs|mouth blockages|area gate|PASS)[ :])

# The core one site wider than the gate gives, and the blockage west of the d1 mouth taken out
lc-fast-area-gate-bad:
	$(call need,$(FAST_BUILD)/floorplan.odb,area gate)
	$(call area_gate,FLOW_CASE=tests/cases/area_gate_wide.tcl,area_gate_wide)
	$(call caught,$(FAST_CHECKS)/area_gate_wide.log,area gate,^FAIL core width)
	$(call area_gate,FLOW_CASE=tests/cases/area_gate_no_mouth.tcl,area_gate_no_mouth)
	$(call caught,$(FAST_CHECKS)/area_gate_no_mouth.log,area gate,^FAIL blockages west of the mouth of u_copy_d1_a: 0,)

# FLOORPLAN AND SCAN TARGETS
# The placed and stitched layout, held to the same targets as the other layouts
define fast_floorplan_check
	@mkdir -p $(FAST_CHECKS)
	@$(FAST_ENV) FLOW_INPUT=$(FAST_BUILD)/scan_stitch.odb $(1) $(PNR) checks/floorplan_check.tcl > $(FAST_CHECKS)/$(2).log 2>&1; \
	    echo $$? > $(FAST_CHECKS)/$(2).log.rc
endef

lc-fast-floorplan-check:
	$(call need,$(FAST_BUILD)/scan_stitch.odb,floorplan targets)
	$(call fast_floorplan_check,,floorplan_check)
	$(call passed,$(FAST_CHECKS)/floorplan_check.log,floorplan targets,^(PASS (outline|chains)|floorplan and scan targets met))

# A mirrored SRAM turned upright and a west pin on the north edge
lc-fast-check-bad:
	$(call need,$(FAST_BUILD)/scan_stitch.odb,floorplan targets)
	$(call fast_floorplan_check,FLOW_CASE=tests/cases/floorplan_bad.tcl,floorplan_bad)
	$(call caught,$(FAST_CHECKS)/floorplan_bad.log,floorplan targets,^FAIL (sram|pins))

# X AFTER RESET
# The skid buffer's output valid register without its reset, in a copy of the fast grade's RTL
lc-fast-x-after-reset-bad: CHECKS := $(FAST_CHECKS)
lc-fast-x-after-reset-bad:
	@rm -rf $(FAST_CHECKS)/reset_removed && mkdir -p $(FAST_CHECKS)/reset_removed
	@cp -r rtl rtl_lc rtl_lc_fast $(FAST_CHECKS)/reset_removed/ && mkdir -p $(FAST_CHECKS)/reset_removed/$(dir $(M_RTL)) \
	    && cp -r $(M_RTL) $(FAST_CHECKS)/reset_removed/$(dir $(M_RTL)) && patch -s -d $(FAST_CHECKS)/reset_removed -p1 < tests/cases/reset_removed.patch
	$(call x_after_reset,$(addprefix $(FAST_CHECKS)/reset_removed/,$(FAST_RTL_FILES)),reset_removed)
	$(call caught,$(FAST_CHECKS)/reset_removed.log,x after reset,is unknown)

# POWER
# The workload's power at 148.5 MHz is held to A0's energy a cycle, which scales A0's figure by
# the ratio of the clocks. Both figures come from sign-off's run of the same workload, mode and
# corner.
FAST_POWER_SCALE := 148.5/118
define power_fast
	@mkdir -p $(FAST_CHECKS)
	@python3 checks/power_compare.py --scale $(FAST_POWER_SCALE) --at-most $(1) $(2) > $(FAST_CHECKS)/$(3).log 2>&1; \
	    echo $$? > $(FAST_CHECKS)/$(3).log.rc
endef

power-lc-fast:
	$(call power_fast,build/signoff-lc/report.json,build/signoff-lc-fast/report.json,power)
	$(call passed,$(FAST_CHECKS)/power.log,power against A0,^(power|PASS power) )

# A report 0.01 mW over the limit against the test's own reference, and one without a figure
power-lc-fast-bad:
	$(call power_fast,tests/cases/power_report.json,tests/cases/power_over_limit.json,power_over)
	$(call caught,$(FAST_CHECKS)/power_over.log,power against A0,^FAIL power .* over the limit)
	$(call power_fast,tests/cases/power_report.json,tests/cases/power_missing.json,power_missing)
	$(call caught,$(FAST_CHECKS)/power_missing.log,power against A0,^FAIL .*no power figure)

# DERIVATIVE LOW-POWER GRADE: LAYOUT
# A1's function with clock gates at 118 MHz, a new layout from synthesis on A0's outline and pins.
# Its stages are the speed grade's, with its own constraints and settings after the derivative's,
# whose area gate stops the floorplan stage on a miss. The routed layout in build/flow_lc_lp takes
# stepping B's ECO stages into build/flow_lc_lp_eco, with the power recovery of its settings.
LP_LAYOUT_JSON ?= design_lc_lp.json
LP_BUILD ?= build/flow_lc_lp
LP_ECO_BUILD ?= build/flow_lc_lp_eco
LP_CONSTRAINTS := constraints/$(DESIGN)_lc_lp
LP_SETTINGS := flow/settings_lc.tcl flow/settings_lc_lp.tcl
LP_SIGNOFF_TOML := signoff/$(DESIGN)_lc_lp.toml
LC_LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_LAYOUT_JSON) FUNC_SDC=$(LP_CONSTRAINTS).func.sdc \
    CONSTRAINTS=$(LP_CONSTRAINTS) FLOW_SETTINGS="$(LP_SETTINGS)" DETAIL_PLACE_FROM=spare_cells
LC_LP_ECO_MAKE = $(LC_LP_MAKE) ECO_BUILD=$(LP_ECO_BUILD) ECO_CONSTRAINTS=$(LP_CONSTRAINTS)

.PHONY: lc-lp-synth lc-lp-floorplan lc-lp-place lc-lp-global-route lc-lp-route lc-lp-final lc-lp-early lc-lp-mouth-overflow
lc-lp-synth:
	@$(LC_LP_MAKE) synth
lc-lp-floorplan:
	@$(LC_LP_MAKE) floorplan
lc-lp-place:
	@$(LC_LP_MAKE) place picture
lc-lp-global-route:
	@$(LC_LP_MAKE) $(LP_BUILD)/global_route.odb
lc-lp-route:
	@$(LC_LP_MAKE) route
lc-lp-final:
	@$(LC_LP_ECO_MAKE) eco

# Constraints, spare cells and taps on the placed layout
lc-lp-early:
	@$(LC_LP_MAKE) $(LP_BUILD)/detail_place.odb
	signoff run $(LP_SIGNOFF_TOML) -D flow_lp=$(LP_BUILD) --early $(LP_BUILD)/detail_place.def --out $(LP_BUILD)/signoff/early

# Overflow at the channel mouths and elsewhere, on the low-power grade's global route
lc-lp-mouth-overflow:
	@$(MAKE) --no-print-directory LC_BUILD=$(LP_BUILD) LC_SETTINGS="$(LP_SETTINGS)" lc-mouth-overflow

# Clock nets that join two channels of the column, on the global route. The bad input is A0's
# global route, whose tree has no channel feeds.
LP_CHANNEL_LOG = $(LC_CHECKS)/clock_channels_$(notdir $(1))
define clock_channels
	@mkdir -p $(LC_CHECKS)
	@FLOW_SETTINGS="$(2)" FLOW_INPUT=$(1)/global_route.odb $(PNR) flow/clock_channels.tcl > $(call LP_CHANNEL_LOG,$(1)).log 2>&1; \
	    echo $$? > $(call LP_CHANNEL_LOG,$(1)).log.rc
endef

.PHONY: lc-lp-clock-channels lc-lp-clock-channels-bad
lc-lp-clock-channels:
	$(call need,$(LP_BUILD)/global_route.odb,clock channels)
	$(call clock_channels,$(LP_BUILD),$(LP_SETTINGS))
	$(call passed,$(call LP_CHANNEL_LOG,$(LP_BUILD)).log,clock channels,^(channel of|clock nets joining two channels: 0))
lc-lp-clock-channels-bad:
	$(call need,build/flow_lc_a/global_route.odb,clock channels)
	$(call clock_channels,build/flow_lc_a,$(LC_SETTINGS))
	$(call caught,$(call LP_CHANNEL_LOG,build/flow_lc_a).log,clock channels,^joins channels: )

# The routed layout after the ECO, for the hand-off views when it is missing
ifeq ($(filter $(LP_ECO_BUILD),$(ECO_BUILD) $(BUILD)),)
$(LP_ECO_BUILD)/final.odb $(LP_ECO_BUILD)/final.def $(LP_ECO_BUILD)/final.spef $(LP_ECO_BUILD)/final.gds &:
	@$(LC_LP_ECO_MAKE) eco
endif

# DERIVATIVE LOW-POWER GRADE: CHECKS AND HAND-OFF
# The low-power grade's project checks, read as the speed grade's are: the routed layout after the
# ECO stage, and the floorplan, scan stitching and synthesis stages of the layout before it. The
# routed netlist is proved against the low-power RTL, and that RTL against A1's by the proof of the
# RTL section. The bench is the copy that the design description names, which expects the
# low-power grade's ID.
LPC_CHECKS := build/checks/lc_lp
LPC_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_LAYOUT_JSON)"))["files"]))')
LPC_BENCH_DIR := $(shell python3 -c 'import json, os; print(os.path.dirname(json.load(open("$(LP_LAYOUT_JSON)"))["bench"]["files"][0]))')
LPC_NESTED_CASES := nested,merge_hold,cost_beside_last,paused_last,cost_first_word
LPC_PERIOD := 8.474
LPC_ENV := FLOW_SETTINGS="$(LP_SETTINGS)"

.PHONY: checks-lc-lp checks-lc-lp-bad lc-lp-area-gate lc-lp-area-gate-bad lc-lp-area-gate-stop-bad
.PHONY: lc-lp-floorplan-check lc-lp-check-bad lc-lp-x-after-reset-bad lc-lp-decision-latency-bad signoff-lc-lp-ci
checks-lc-lp: lc-lp-area-gate lc-lp-floorplan-check lc-lp-proof lc-lp-clock-channels lc-lp-mouth-overflow
	@$(LC_LP_ECO_MAKE) CHECKS=$(LPC_CHECKS) CHECKED=$(LP_ECO_BUILD) scan-shift hold-buffers equiv-b
	@$(MAKE) --no-print-directory tb-lc-lp
	@$(LC_LP_MAKE) CHECKS=$(LPC_CHECKS) BENCH_DIR=$(LPC_BENCH_DIR) LATENCY_NESTED_CASES=$(LPC_NESTED_CASES) LATENCY_PERIOD=$(LPC_PERIOD) \
	    x-after-reset decision-latency
	@$(MAKE) --no-print-directory lc-lp-outline-check

# The planted faults of the reset and latency checks sit in the low-power grade's own skid buffer
# and crossbar, since it replaces both files.
checks-lc-lp-bad: lc-lp-area-gate-bad lc-lp-area-gate-stop-bad lc-lp-check-bad lc-lp-x-after-reset-bad lc-lp-decision-latency-bad \
    lc-lp-clock-channels-bad
	@$(LC_LP_ECO_MAKE) CHECKS=$(LPC_CHECKS) CHECKED=$(LP_ECO_BUILD) scan-shift-bad hold-buffers-bad
	@$(LC_LP_MAKE) CHECKS=$(LPC_CHECKS) outline-check-bad
	@$(MAKE) --no-print-directory lc-lp-outline-check-bad

# OUTLINE
# A drop-in keeps A0's outline exactly, from the floorplan to the routed layout, and the start of
# its core is held to the 56% ceiling with the mouth blockages counted, and reported. A0's outline
# is read from its own floorplan.
.PHONY: lc-lp-outline-check lc-lp-outline-check-bad
define lc_lp_outline
	@mkdir -p $(LPC_CHECKS)
	@status=0; \
	    FLOW_INPUT=$(LC_BUILD)/floorplan.odb $(PNR) checks/outline_check.tcl > $(LPC_CHECKS)/$(2)_a0.log 2>&1 || status=1; \
	    grep '^outline:' $(LPC_CHECKS)/$(2)_a0.log > $(LPC_CHECKS)/$(2)_a0.outline || status=1; \
	    for stage in floorplan final; do \
	        database=$$([ $$stage = floorplan ] && echo $(LP_BUILD)/floorplan.odb || echo $(LP_ECO_BUILD)/final.odb); \
	        FLOW_INPUT=$$database FLOW_UTILIZATION_CEILING=1 $(1) $(PNR) checks/outline_check.tcl > $(LPC_CHECKS)/$(2)_$$stage.log 2>&1 || status=1; \
	        grep '^outline:' $(LPC_CHECKS)/$(2)_$$stage.log > $(LPC_CHECKS)/$(2)_$$stage.outline; \
	    done; \
	    cat $(LPC_CHECKS)/$(2)_floorplan.log $(LPC_CHECKS)/$(2)_final.log > $(LPC_CHECKS)/$(2).log; \
	    for stage in floorplan final; do \
	        if [ -s $(LPC_CHECKS)/$(2)_a0.outline ] && cmp -s $(LPC_CHECKS)/$(2)_a0.outline $(LPC_CHECKS)/$(2)_$$stage.outline; then \
	            echo "PASS outline of the $$stage equal to A0's" >> $(LPC_CHECKS)/$(2).log; \
	        else echo "FAIL outline of the $$stage differs from A0's" >> $(LPC_CHECKS)/$(2).log; status=1; fi; \
	    done; \
	    echo $$status > $(LPC_CHECKS)/$(2).log.rc
endef

lc-lp-outline-check:
	$(call need,$(LC_BUILD)/floorplan.odb $(LP_BUILD)/floorplan.odb $(LP_ECO_BUILD)/final.odb,outline)
	$(call lc_lp_outline,,outline)
	$(call passed,$(LPC_CHECKS)/outline.log,outline,^(outline|PASS|placed|floorplan))

# A start over the ceiling, and an outline one site wider than A0's
lc-lp-outline-check-bad:
	$(call need,$(LC_BUILD)/floorplan.odb $(LP_BUILD)/floorplan.odb $(LP_ECO_BUILD)/final.odb,outline)
	$(call lc_lp_outline,FLOW_CASE=tests/cases/lc_lp_start_over.tcl,start_over)
	$(call caught,$(LPC_CHECKS)/start_over.log,outline,^FAIL floorplan: start)
	$(call lc_lp_outline,FLOW_CASE=tests/cases/lc_lp_outline_one_site.tcl,one_site)
	$(call caught,$(LPC_CHECKS)/one_site.log,outline,^FAIL outline of the floorplan differs)

# AREA GATE
# The speed grade's gate on A0's core, where the settings must also fix the outline
define lc_lp_area_gate
	@mkdir -p $(LPC_CHECKS)
	@$(LPC_ENV) FLOW_OUTLINE=fixed FLOW_INPUT=$(LP_BUILD)/floorplan.odb $(1) $(PNR) checks/area_gate.tcl > $(LPC_CHECKS)/$(2).log 2>&1; \
	    echo $$? > $(LPC_CHECKS)/$(2).log.rc
endef

lc-lp-area-gate:
	$(call need,$(LP_BUILD)/floorplan.odb,area gate)
	$(call lc_lp_area_gate,,area_gate)
	$(call passed,$(LPC_CHECKS)/area_gate.log,area gate,^(cells|SRAMs|mouth blockages|area gate|PASS)[ :])

# The speed grade's cases, and the settings with the outline left free to grow
lc-lp-area-gate-bad:
	$(call need,$(LP_BUILD)/floorplan.odb,area gate)
	$(call lc_lp_area_gate,FLOW_CASE=tests/cases/area_gate_wide.tcl,area_gate_wide)
	$(call caught,$(LPC_CHECKS)/area_gate_wide.log,area gate,^FAIL core width)
	$(call lc_lp_area_gate,FLOW_CASE=tests/cases/area_gate_no_mouth.tcl,area_gate_no_mouth)
	$(call caught,$(LPC_CHECKS)/area_gate_no_mouth.log,area gate,^FAIL blockages west of the mouth of u_copy_d1_a: 0,)
	$(call lc_lp_area_gate,FLOW_SETTINGS="$(LP_SETTINGS) tests/cases/lc_lp_area_outline_free.tcl",outline_free)
	$(call caught,$(LPC_CHECKS)/outline_free.log,area gate,^FAIL settings: outline fixed)

# The floorplan stage on the low-power synthesis, with mouth blockages far past the room, must stop
# before it writes a floorplan. The case is an extra settings file, since a stage reads no case.
lc-lp-area-gate-stop-bad:
	$(call need,$(LP_BUILD)/synth/$(DESIGN).v,area gate of the floorplan stage)
	@rm -rf $(LPC_CHECKS)/stop && mkdir -p $(LPC_CHECKS)/stop
	@FLOW_SETTINGS="$(LP_SETTINGS) tests/cases/lc_lp_area_mouth_wide.tcl" FLOW_INPUT=$(LP_BUILD)/synth/$(DESIGN).v \
	    FLOW_OUTPUT=$(LPC_CHECKS)/stop/floorplan.odb $(PNR) flow/floorplan.tcl > $(LPC_CHECKS)/stop/floorplan.log 2>&1; \
	    echo $$? > $(LPC_CHECKS)/stop/floorplan.log.rc
	@grep -E '^area gate: ' $(LPC_CHECKS)/stop/floorplan.log | sed 's/^/  /'
	@if [ -e $(LPC_CHECKS)/stop/floorplan.odb ]; then echo "area gate of the floorplan stage: a floorplan was written"; exit 1; fi
	$(call caught,$(LPC_CHECKS)/stop/floorplan.log,area gate of the floorplan stage,area gate missed)

# FLOORPLAN AND SCAN TARGETS
define lc_lp_floorplan_check
	@mkdir -p $(LPC_CHECKS)
	@$(LPC_ENV) FLOW_INPUT=$(LP_BUILD)/scan_stitch.odb $(1) $(PNR) checks/floorplan_check.tcl > $(LPC_CHECKS)/$(2).log 2>&1; \
	    echo $$? > $(LPC_CHECKS)/$(2).log.rc
endef

lc-lp-floorplan-check:
	$(call need,$(LP_BUILD)/scan_stitch.odb,floorplan targets)
	$(call lc_lp_floorplan_check,,floorplan_check)
	$(call passed,$(LPC_CHECKS)/floorplan_check.log,floorplan targets,^(PASS (outline|chains)|floorplan and scan targets met))

# A mirrored SRAM turned upright and a west pin on the north edge
lc-lp-check-bad:
	$(call need,$(LP_BUILD)/scan_stitch.odb,floorplan targets)
	$(call lc_lp_floorplan_check,FLOW_CASE=tests/cases/floorplan_bad.tcl,floorplan_bad)
	$(call caught,$(LPC_CHECKS)/floorplan_bad.log,floorplan targets,^FAIL (sram|pins))

# PLANTED FAULTS IN THE RTL
# $(call lc_lp_patched,FOLDER,PATCH) copies the RTL folders that the low-power grade reads and patches them.
define lc_lp_patched
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl rtl_lc rtl_lc_lp $(1)/ && mkdir -p $(1)/$(dir $(M_RTL)) && cp -r $(M_RTL) $(1)/$(dir $(M_RTL)) \
	    && patch -s -d $(1) -p1 < $(2)
endef

# The skid buffer's output valid register without its reset
lc-lp-x-after-reset-bad: CHECKS := $(LPC_CHECKS)
lc-lp-x-after-reset-bad:
	$(call lc_lp_patched,$(LPC_CHECKS)/reset_removed,tests/cases/lc_lp_reset_removed.patch)
	$(call x_after_reset,$(addprefix $(LPC_CHECKS)/reset_removed/,$(LPC_RTL_FILES)),reset_removed)
	$(call caught,$(LPC_CHECKS)/reset_removed.log,x after reset,is unknown)

# The first write of a merge four edges later
lc-lp-decision-latency-bad: CHECKS := $(LPC_CHECKS)
lc-lp-decision-latency-bad: LATENCY_NESTED_CASES := $(LPC_NESTED_CASES)
lc-lp-decision-latency-bad: LATENCY_PERIOD := $(LPC_PERIOD)
lc-lp-decision-latency-bad: tb-lc-lp
	$(call lc_lp_patched,$(LPC_CHECKS)/late_first_write,tests/cases/lc_lp_late_first_write.patch)
	@$(call verilate,decision_latency,$(LPC_CHECKS)/late_first_write/obj,$(addprefix $(LPC_CHECKS)/late_first_write/,$(LPC_RTL_FILES)) \
	    $(CHECK_SRAM_MODELS) $(addprefix $(LPC_BENCH_DIR)/,bench_pkg.sv apb_host.sv neighbours.sv kosciuszko_tb.sv) checks/decision_latency.sv) \
	    > $(LPC_CHECKS)/late_first_write/build.log 2>&1 || { grep -m5 '%Error' $(LPC_CHECKS)/late_first_write/build.log; exit 1; }
	$(call decision_latency,$(LPC_CHECKS)/late_first_write/obj/decision_latency,late_first_write)
	$(call caught,$(LPC_CHECKS)/late_first_write.log,decision latency,decision latency of [0-9]+ edges)

# SIGN-OFF IN CI
signoff-lc-lp-ci: tb-lc-lp
	signoff run $(LP_SIGNOFF_TOML) --only lock,design,bench,mutants,coverage --out build/signoff-lc-lp-ci -j 12

# HAND-OFF OF THE LOW-POWER GRADE
# Views from the layout after the ECO, into build/handoff/lc_lp, with the spare cells from its DEF
$(eval $(call handoff_views,lc_lp,$(LP_ECO_BUILD),$(LP_CONSTRAINTS),$(LP_SETTINGS)))
$(foreach mode,$(VIEW_MODES),$(eval $(call port_times,lc_lp,$(LP_ECO_BUILD),$(LP_CONSTRAINTS),$(mode),$(LP_SETTINGS))))

HANDOFF_FILES += $(HANDOFF)/lc_lp/$(DESIGN).spares.tsv
$(HANDOFF)/lc_lp/$(DESIGN).spares.tsv: $(LP_ECO_BUILD)/final.odb flow/spare_list.tcl $(LP_SETTINGS)
	@mkdir -p $(dir $@) $(LP_ECO_BUILD)/logs
	@$(LPC_ENV) FLOW_INPUT=$(LP_ECO_BUILD)/final.odb FLOW_OUTPUT=$@ $(PNR) flow/spare_list.tcl \
	    > $(LP_ECO_BUILD)/logs/spare_list.log 2>&1 || { tail -20 $(LP_ECO_BUILD)/logs/spare_list.log; exit 1; }
	@grep -E '^(used spare|spare cells)' $(LP_ECO_BUILD)/logs/spare_list.log | sed 's/^/  /'

LP_HANDOFF_FILES := $(filter $(HANDOFF)/lc_lp/%,$(HANDOFF_FILES))
handoff: $(LP_HANDOFF_FILES)
.PHONY: handoff-lc-lp view-compare-lc-lp view-diff-lc-lp
handoff-lc-lp: $(LP_HANDOFF_FILES)
	@cd $(HANDOFF) && ls -l $(subst $(HANDOFF)/,,$(LP_HANDOFF_FILES)) | awk '{ printf "  %-30s %12d\n", $$NF, $$5 }'

# The views against the grade's own port timing, as make view-compare holds the others
view-compare: view-compare-lc-lp
view-compare-lc-lp: $(filter $(LP_ECO_BUILD)/%,$(VIEW_PORTS)) $(filter $(HANDOFF)/lc_lp/%.lib,$(HANDOFF_FILES))
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    view=$(HANDOFF)/lc_lp/$(DESIGN)_$$corner$$([ $$mode = func ] || echo .$$mode).lib; \
	    log=$(LP_ECO_BUILD)/views/compare_$$corner.$$mode.log; \
	    tclsh checks/view_compare.tcl $$view $(LP_ECO_BUILD)/views/$(DESIGN)_$$corner.$$mode.ports.tsv "lc_lp $$corner $$mode" \
	        $(VIEW_TOLERANCE) $(LP_CONSTRAINTS).$$mode.sdc > $$log 2>&1 || { status=1; grep -v -E '^(PASS|FAIL) ' $$log | tail -3; }; \
	    grep -E '^(PASS|FAIL) ' $$log | tail -1; \
	done; done; exit $$status

# $(call lc_lp_drop_in,ABSTRACT,PIN ORDER,LOG): sides and order against A0's abstract, and the outline
# and every pin's place and layer equal to A0's, since the grade takes A0's place in the chip
define lc_lp_drop_in
	@mkdir -p $(dir $(3))
	@status=0; python3 checks/lef_compare.py $(HANDOFF)/lc/$(DESIGN).lef $(1) > $(3) 2>&1 || status=1; \
	    grep -q -E '^outline .* \([+-]0\.00, [+-]0\.00\)$$' $(3) || { echo "FAIL outline differs from A0's" >> $(3); status=1; }; \
	    if cmp -s $(HANDOFF)/lc/$(DESIGN).pins $(2); then echo "PASS pin places and layers equal to A0's" >> $(3); \
	    else echo "FAIL pin places differ from A0's, first $$(diff $(HANDOFF)/lc/$(DESIGN).pins $(2) | grep -m1 '^>' | cut -c3-)" >> $(3); status=1; fi; \
	    echo $$status > $(3).rc
endef

# The arcs that differ from A0's views, and the abstract and pins, which must be A0's
view-diff-lc-lp: $(filter $(HANDOFF)/lc/%.lib $(HANDOFF)/lc_lp/%.lib $(addprefix $(HANDOFF)/lc/$(DESIGN),.lef .pins) \
    $(addprefix $(HANDOFF)/lc_lp/$(DESIGN),.lef .pins),$(HANDOFF_FILES))
	@mkdir -p $(LPC_CHECKS)/views
	@status=0; for corner in $(VIEW_CORNERS); do for view in $$corner $$corner.shift; do \
	    python3 checks/view_diff.py --ends $(HANDOFF)/lc/$(DESIGN)_$$view.lib $(HANDOFF)/lc_lp/$(DESIGN)_$$view.lib "lc to lc_lp $$view" \
	        > $(LPC_CHECKS)/views/diff_$$view.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(LPC_CHECKS)/views/diff_$$view.log || { tail -3 $(LPC_CHECKS)/views/diff_$$view.log; status=1; }; \
	    grep -v -E '^(PASS|FAIL)' $(LPC_CHECKS)/views/diff_$$view.log | head -8; \
	done; done; echo $$status > $(LPC_CHECKS)/views/diff.rc
	$(call lc_lp_drop_in,$(HANDOFF)/lc_lp/$(DESIGN).lef,$(HANDOFF)/lc_lp/$(DESIGN).pins,$(LPC_CHECKS)/views/drop_in.log)
	@cat $(LPC_CHECKS)/views/drop_in.log
	@[ $$(cat $(LPC_CHECKS)/views/diff.rc) -eq 0 ] && [ $$(cat $(LPC_CHECKS)/views/drop_in.log.rc) -eq 0 ]

# The speed grade's abstract, 39 sites wider than A0's, whose sides and order alone pass
.PHONY: lc-lp-drop-in-bad
lc-lp-drop-in-bad: $(addprefix $(HANDOFF)/lc/$(DESIGN),.lef .pins) $(addprefix $(HANDOFF)/lc_fast/$(DESIGN),.lef .pins)
	$(call lc_lp_drop_in,$(HANDOFF)/lc_fast/$(DESIGN).lef,$(HANDOFF)/lc_fast/$(DESIGN).pins,$(LPC_CHECKS)/views/drop_in_bad.log)
	$(call caught,$(LPC_CHECKS)/views/drop_in_bad.log,drop-in abstract,^FAIL outline differs)
	$(call caught,$(LPC_CHECKS)/views/drop_in_bad.log,drop-in abstract,^FAIL pin places differ)

# CI
# The sign-off command's RTL checks of every level and the layouts with their own checks run side
# by side, in separate makes, since each alone keeps part of the machine idle. The copies of RTL
# and bench that they read are made first. The low-power grade's RTL checks, proof and bench faults
# have a group of their own.
.PHONY: ci-signoff ci-builds ci-lp
ci-signoff: signoff-ci signoff-b-ci signoff-c-ci signoff-lc-ci signoff-lc-a1-ci signoff-lc-fast-ci
ci-builds: ci-flow equiv early floorplan-check check-bad eco-changes-bad eco-fixed-bad eco-c-changes-bad \
    lc-early lc-floorplan-check power-lc-bad lc-fast-early lc-fast-area-gate lc-fast-area-gate-bad \
    lc-fast-floorplan-check power-lc-fast-bad lc-fast-recode-proof lc-fast-recode-proof-bad lc-fast-products lc-fast-products-bad \
    lc-fast-recode-bench-bad lc-lp-early lc-lp-area-gate lc-lp-area-gate-bad lc-lp-area-gate-stop-bad lc-lp-floorplan-check \
    lc-lp-check-bad reset-domains reset-domains-bad reset-domains-inline-bad
ci-lp: signoff-lc-lp-ci lc-lp-proof lc-lp-proof-bad lc-lp-bench-bad

ci: rtl-c rtl-lc-a1 tb-lc-fast tb-lc-lp
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-signoff > build/ci-signoff.log 2>&1 & signoff=$$!; \
	    $(MAKE) --no-print-directory ci-lp > build/ci-lp.log 2>&1 & lp=$$!; \
	    $(MAKE) --no-print-directory ci-builds; builds=$$?; \
	    wait $$signoff; status=$$?; cat build/ci-signoff.log; \
	    [ $$status -eq 0 ] || echo "ci: the sign-off group failed, see build/ci-signoff.log"; \
	    wait $$lp; lp_status=$$?; cat build/ci-lp.log; \
	    [ $$lp_status -eq 0 ] || echo "ci: the low-power group failed, see build/ci-lp.log"; \
	    exit $$(( builds || status || lp_status ))

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(C_BUILD) $(C_RTL) $(M_RTL) build/flow_lc_a build/flow_lc_b $(A1_SOURCES) $(A1_BUILD) $(FAST_BUILD) $(FAST_ECO_BUILD) \
	    $(LP_BUILD) $(LP_ECO_BUILD)

FORCE:

# DERIVATIVE SPEED GRADE: RTL AND BENCH
# The fast grade's bench is a copy of the bench with the expected ID patched, made again whenever
# the bench or the patch changes. The bench itself is the same for every level.
FAST_BENCH := build/tb_lc_fast
FAST_BENCH_PATCH := tests/cases/lc_fast_expected_id.patch

$(FAST_BENCH)/sig: FORCE
	$(call sign,$(wildcard tb/*) $(FAST_BENCH_PATCH),)
$(FAST_BENCH)/applied: $(FAST_BENCH)/sig
	@rm -rf $(FAST_BENCH)/tb && cp -r tb $(FAST_BENCH)/
	@patch -s -d $(FAST_BENCH) -p1 < $(FAST_BENCH_PATCH) || { echo "the patch $(FAST_BENCH_PATCH) does not apply"; exit 1; }
	@find $(FAST_BENCH) -name '*.orig' -delete
	@echo "tb-lc-fast: $(FAST_BENCH_PATCH) applied to a copy in $(FAST_BENCH)/tb"
	@touch $@

.PHONY: tb-lc-fast
tb-lc-fast: $(FAST_BENCH)/applied

# LAMBDA RECODE
# The Booth digits of lambda are registered in the register block and multiplied out in the
# compare unit. Two checks together show that stage 1 computes A0's products in every cycle: a
# k-induction proof that the digit registers hold the recode of the active lambda after the core
# reset, and an exhaustive simulation of both products from the registered digits, for every
# lambda with every rate (2^32 pairs, which also cover the 2^28 pairs of the split rate).
FAST_APB_REGS := rtl_lc_fast/apb_regs.sv
FAST_PRODUCT_SOURCES := rtl/sync_bit.sv rtl_lc_fast/apb_regs.sv rtl_lc_fast/booth_multiply.sv rtl_lc_fast/rd_compare.sv
.PHONY: lc-fast-recode-proof lc-fast-recode-proof-bad lc-fast-products lc-fast-products-bad lc-fast-recode-bench-bad

# $(call recode_proof,FOLDER,REGISTER BLOCK,TASKS) proves the recode on a copy of the job in FOLDER.
define recode_proof
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(2) rtl/sync_bit.sv; do test -f $$file || { echo "recode proof: no $$file"; exit 1; }; done
	@cp tools/formal/lc_fast_recode.sby checks/lc_fast_recode_props.sv $(1)/
	@printf '%s\n' $(abspath $(2) rtl/sync_bit.sv) > $(1)/design.f
	@(cd $(1) && timeout 600 $(SBY) -f -j 2 lc_fast_recode.sby $(3)) > $(1)/sby.log 2>&1; echo $$? > $(1)/sby.log.rc
endef

lc-fast-recode-proof:
	$(call recode_proof,$(FAST_CHECKS)/recode,$(FAST_APB_REGS),recode recode_cover)
	$(call passed,$(FAST_CHECKS)/recode/sby.log,recode proof,successful proof|reached cover|DONE .PASS)

# The digits not reloaded when a set is taken
lc-fast-recode-proof-bad:
	@mkdir -p $(FAST_CHECKS)/bad
	@patch -s -o $(abspath $(FAST_CHECKS))/bad/apb_regs.sv $(FAST_APB_REGS) < tests/cases/lc_fast_recode_not_reloaded.patch
	$(call recode_proof,$(FAST_CHECKS)/recode_not_reloaded,$(FAST_CHECKS)/bad/apb_regs.sv,recode)
	$(call caught,$(FAST_CHECKS)/recode_not_reloaded/sby.log,recode proof,basecase: .* Assert failed in lc_fast_recode_proof: digits_follow_lambda$$)

# $(call products,FOLDER,SOURCES) builds the harness and runs it over lambda in eight parts at once.
define products
	@rm -rf $(1) && mkdir -p $(1)
	@verilator --cc --exe --build -O3 -Wno-fatal -Wno-lint -Wno-style --top-module lc_fast_products -Mdir $(1)/obj -o products \
	    -j 8 $(2) checks/lc_fast_products.sv checks/lc_fast_products.cpp > $(1)/build.log 2>&1 \
	    || { grep -m5 '%Error' $(1)/build.log; exit 1; }
	@start=$$(date +%s); for part in 0 1 2 3 4 5 6 7; do \
	    { timeout 900 $(1)/obj/products $$((part * 8192)) $$((part * 8192 + 8191)); echo "exit $$?"; } > $(1)/part_$$part.log 2>&1 & \
	done; wait; echo "$(1): $$(( $$(date +%s) - start )) s"
	@cat $(1)/part_*.log > $(1)/products.log; status=0; \
	    [ $$(grep -c '^PASS products' $(1)/products.log) -eq 8 ] || status=1; \
	    grep -q '^exit [1-9]' $(1)/products.log && status=1; echo $$status > $(1)/products.log.rc
endef

lc-fast-products:
	$(call products,$(FAST_CHECKS)/products,$(FAST_PRODUCT_SOURCES))
	$(call passed,$(FAST_CHECKS)/products/products.log,product check,^PASS products)

# A negative digit inverted one bit short, which loses the sign of its partial product
lc-fast-products-bad:
	@mkdir -p $(FAST_CHECKS)/bad
	@patch -s -o $(abspath $(FAST_CHECKS))/bad/booth_multiply.sv rtl_lc_fast/booth_multiply.sv < tests/cases/lc_fast_booth_sign.patch
	$(call products,$(FAST_CHECKS)/booth_sign,$(subst rtl_lc_fast/booth_multiply.sv,$(FAST_CHECKS)/bad/booth_multiply.sv,$(FAST_PRODUCT_SOURCES)))
	$(call caught,$(FAST_CHECKS)/booth_sign/products.log,product check,^FAIL lambda [0-9]+ rate)

# The same planted fault in the whole fast RTL must fail the bench's register case, where the
# compare unit's own assertion sees a product of the old lambda.
FAST_BENCH_FILES := $(addprefix $(FAST_BENCH)/tb/,bench_pkg.sv apb_host.sv neighbours.sv kosciuszko_tb.sv)

lc-fast-recode-bench-bad: $(FAST_BENCH)/applied
	@rm -rf $(FAST_CHECKS)/bench_not_reloaded && mkdir -p $(FAST_CHECKS)/bench_not_reloaded
	@cp -r rtl rtl_lc rtl_lc_fast $(FAST_CHECKS)/bench_not_reloaded/ && mkdir -p $(FAST_CHECKS)/bench_not_reloaded/$(dir $(M_RTL)) \
	    && cp -r $(M_RTL) $(FAST_CHECKS)/bench_not_reloaded/$(dir $(M_RTL))
	@patch -s -d $(FAST_CHECKS)/bench_not_reloaded -p1 < tests/cases/lc_fast_recode_not_reloaded.patch
	@$(call verilate,kosciuszko_tb,$(FAST_CHECKS)/bench_not_reloaded/obj,$(addprefix $(FAST_CHECKS)/bench_not_reloaded/,$(FAST_RTL_FILES)) \
	    $(CHECK_SRAM_MODELS) $(FAST_BENCH_FILES)) > $(FAST_CHECKS)/bench_not_reloaded/build.log 2>&1 \
	    || { grep -m5 '%Error' $(FAST_CHECKS)/bench_not_reloaded/build.log; exit 1; }
	@timeout 600 $(FAST_CHECKS)/bench_not_reloaded/obj/kosciuszko_tb +verilator+seed+1 +test=regs +case=commit +period_ns=6.734 \
	    > $(FAST_CHECKS)/bench_not_reloaded.log 2>&1; echo $$? > $(FAST_CHECKS)/bench_not_reloaded.log.rc
	$(call caught,$(FAST_CHECKS)/bench_not_reloaded.log,bench,lambda \* R.? is [0-9]+ from the Booth digits)

.PHONY: clean-lc-fast-rtl
clean: clean-lc-fast-rtl
clean-lc-fast-rtl:
	rm -rf $(FAST_BENCH) $(FAST_CHECKS)

# DERIVATIVE LOW-POWER GRADE: RTL AND BENCH
# The low-power grade's bench is a copy of the bench with its own expected ID, made as the fast
# grade's is.
LP_BENCH := build/tb_lc_lp
LP_BENCH_PATCH := tests/cases/lc_lp_expected_id.patch
LP_CHECKS := build/lc_lp_checks

$(LP_BENCH)/sig: FORCE
	$(call sign,$(wildcard tb/*) $(LP_BENCH_PATCH),)
$(LP_BENCH)/applied: $(LP_BENCH)/sig
	@rm -rf $(LP_BENCH)/tb && cp -r tb $(LP_BENCH)/
	@patch -s -d $(LP_BENCH) -p1 < $(LP_BENCH_PATCH) || { echo "the patch $(LP_BENCH_PATCH) does not apply"; exit 1; }
	@find $(LP_BENCH) -name '*.orig' -delete
	@echo "tb-lc-lp: $(LP_BENCH_PATCH) applied to a copy in $(LP_BENCH)/tb"
	@touch $@

.PHONY: tb-lc-lp
tb-lc-lp: $(LP_BENCH)/applied

.PHONY: clean-lc-lp-rtl
clean: clean-lc-lp-rtl
clean-lc-lp-rtl:
	rm -rf $(LP_BENCH) $(LP_CHECKS) $(LP_FORMAL)

# CLOCK GATES AGAINST A1
# The gated crossbar and skid buffers are each proved against A1's unit by a miter: the same free
# inputs drive both, the kit's clock gate model runs on the clock with scan_en low, and every
# register and output must stay equal after reset, by k-induction. Each patch drops one load
# condition from a gate's enable, and the proof and the bench must fail on it.
LP_FORMAL := build/formal_lp
LP_GATED := skid_buffer merge_xbar
LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lc_lp.json"))["files"]))')
LP_BENCH_FILES := $(addprefix $(LP_BENCH)/tb/,bench_pkg.sv apb_host.sv neighbours.sv kosciuszko_tb.sv)
.PHONY: lc-lp-proof lc-lp-proof-bad lc-lp-bench-bad

# $(call lp_proof,FOLDER,LOW-POWER RTL FOLDER,TASKS) runs TASKS beside A1's units, renamed, in FOLDER.
define lp_proof
	@rm -rf $(1) && mkdir -p $(1)
	@for unit in $(LP_GATED); do \
	    test -f $(2)/$$unit.sv || { echo "gate proof: no $(2)/$$unit.sv"; exit 1; }; \
	    sed "s/^module $$unit\b/module $${unit}_a1/" $(A1_SOURCES)/rtl/$$unit.sv > $(1)/$${unit}_a1.sv; \
	done
	@cp tools/formal/lc_lp_gates.sby checks/lc_lp_gates_props.sv $(1)/
	@printf '%s\n' $(abspath $(1)/skid_buffer_a1.sv $(1)/merge_xbar_a1.sv $(2)/skid_buffer.sv $(2)/merge_xbar.sv \
	    rtl/clock_gate.sv tb/sg13g2_slgcp_1.sv) > $(1)/design.f
	@start=$$(date +%s); (cd $(1) && timeout 900 $(SBY) -f -j 2 lc_lp_gates.sby $(3)) > $(1)/sby.log 2>&1; \
	    echo $$? > $(1)/sby.log.rc; echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# $(call lp_faulty,NAME,PATCH) copies the low-power RTL into LP_CHECKS/NAME and applies PATCH.
define lp_faulty
	@rm -rf $(LP_CHECKS)/$(1) && mkdir -p $(LP_CHECKS)/$(1) && cp -r rtl_lc_lp $(LP_CHECKS)/$(1)/
	@patch -s -d $(LP_CHECKS)/$(1) -p1 < $(2) || { echo "the patch $(2) does not apply"; exit 1; }
endef

lc-lp-proof: rtl-lc-a1
	$(call lp_proof,$(LP_FORMAL)/gates,rtl_lc_lp,skid skid_cover xbar xbar_cover)
	$(call passed,$(LP_FORMAL)/gates/sby.log,gate proof,successful proof|Reached cover|DONE .PASS)

# The data gate without the candidate writes, and the skid gate open only while the output
# register is free, which loses the word that arrives while the output waits
lc-lp-proof-bad: rtl-lc-a1
	$(call lp_faulty,proof_data_without_candidate,tests/cases/lc_lp_data_without_candidate.patch)
	$(call lp_proof,$(LP_FORMAL)/data_without_candidate,$(LP_CHECKS)/proof_data_without_candidate/rtl_lc_lp,xbar)
	$(call caught,$(LP_FORMAL)/data_without_candidate/sby.log,gate proof,basecase: .* Assert failed in lc_lp_xbar_proof: xbar_rows_equal$$)
	$(call lp_faulty,proof_skid_stalled_load,tests/cases/lc_lp_skid_stalled_load.patch)
	$(call lp_proof,$(LP_FORMAL)/skid_stalled_load,$(LP_CHECKS)/proof_skid_stalled_load/rtl_lc_lp,skid)
	$(call caught,$(LP_FORMAL)/skid_stalled_load/sby.log,gate proof,basecase: .* Assert failed in lc_lp_skid_proof: skid_registers_equal$$)

# The same faults in the whole low-power RTL, each on the bench test that sign-off lists for it
LP_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module kosciuszko_tb \
    -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" tb/sg13g2_slgcp_1.sv

# $(call lp_bench_bad,NAME,PLUSARGS,PATTERN) runs the bench on the faulty copy in LP_CHECKS/NAME.
define lp_bench_bad
	@$(LP_VERILATE) -Mdir $(LP_CHECKS)/$(1)/obj -o kosciuszko_tb $(subst rtl_lc_lp/,$(LP_CHECKS)/$(1)/rtl_lc_lp/,$(LP_RTL_FILES)) \
	    $(CHECK_SRAM_MODELS) $(LP_BENCH_FILES) > $(LP_CHECKS)/$(1)/build.log 2>&1 \
	    || { grep -m5 '%Error' $(LP_CHECKS)/$(1)/build.log; exit 1; }
	@timeout 600 $(LP_CHECKS)/$(1)/obj/kosciuszko_tb +verilator+seed+1 $(2) +period_ns=8.474 \
	    > $(LP_CHECKS)/$(1)/bench.log 2>&1; status=$$?; \
	    grep -q '^BENCH PASS' $(LP_CHECKS)/$(1)/bench.log || status=1; grep -q 'BENCH FAIL' $(LP_CHECKS)/$(1)/bench.log && status=1; \
	    echo $$status > $(LP_CHECKS)/$(1)/bench.log.rc
	$(call caught,$(LP_CHECKS)/$(1)/bench.log,bench,$(3))
endef

lc-lp-bench-bad: $(LP_BENCH)/applied
	$(call lp_faulty,data_without_candidate,tests/cases/lc_lp_data_without_candidate.patch)
	$(call lp_bench_bad,data_without_candidate,+test=workload +case=workload,^BENCH FAIL: reference beat [0-9]+ .* does not match)
	$(call lp_faulty,skid_stalled_load,tests/cases/lc_lp_skid_stalled_load.patch)
	$(call lp_bench_bad,skid_stalled_load,+test=backpressure +case=backpressure +seed=1,^BENCH FAIL: reference beat [0-9]+ .* does not match)

# DERIVATIVE LOW-POWER GRADE: POWER RECORD
# A0's workload power by group beside the speed grade's, the register banks' load rates on A0's
# RTL, and the budget of the low-power grade. LP_POWER_FROM is the build that holds the sign-off runs
# of A0 and the speed grade (signoff-lc, signoff-lc-fast), whose layouts, parasitics, activity and
# per-instance power are read. Run records point it at a clean build of a release.
LP_POWER_FROM ?= build
LP_POWER_BUILD := build/lc_lp_power
LP_POWER_THREADS ?= 4
LP_POWER_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LC_DESIGN_JSON)"))["files"]))')
LP_POWER_BENCH_FILES := tb/bench_pkg.sv tb/apb_host.sv tb/neighbours.sv tb/kosciuszko_tb.sv

.PHONY: lc-lp-power-record lc-lp-power-record-bad

# $(call power_groups,NAME,SIGNOFF FOLDER): groups and the registers' clock-pin share of one layout
define power_groups
	@mkdir -p $(LP_POWER_BUILD)/$(1)
	cd $(CURDIR) && POWER_THREADS=$(LP_POWER_THREADS) POWER_OUT=$(LP_POWER_BUILD)/$(1) POWER_ODB=$(2)/layout/final.odb \
	    POWER_SPEF=$(2)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(2)/activity/activity.tcl \
	    timeout 1800 openroad -no_splash -no_init -threads $(LP_POWER_THREADS) -exit flow/power_groups.tcl \
	    > $(LP_POWER_BUILD)/$(1)/groups.log 2>&1 || { tail -5 $(LP_POWER_BUILD)/$(1)/groups.log; exit 1; }
endef

$(LP_POWER_BUILD)/a0/groups.tsv: flow/power_groups.tcl flow/common.tcl $(LP_POWER_FROM)/signoff-lc/power/instances.tsv
	$(call power_groups,a0,$(LP_POWER_FROM)/signoff-lc)

$(LP_POWER_BUILD)/fast/groups.tsv: flow/power_groups.tcl flow/common.tcl $(LP_POWER_FROM)/signoff-lc-fast/power/instances.tsv
	$(call power_groups,fast,$(LP_POWER_FROM)/signoff-lc-fast)

# LOAD RATES
# The workload run of A0's RTL with a trace of the block, from a wrapper around the bench.
$(LP_POWER_BUILD)/sim/obj/bench: checks/load_rates.py $(LP_POWER_RTL_FILES) $(LP_POWER_BENCH_FILES) tb/sg13g2_slgcp_1.sv
	@mkdir -p $(LP_POWER_BUILD)/sim
	python3 checks/load_rates.py wrapper $(LP_POWER_BUILD)/sim/load_rate_trace.sv
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module load_rate_trace \
	    -Mdir $(LP_POWER_BUILD)/sim/obj -o bench -j $(LP_POWER_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    tb/sg13g2_slgcp_1.sv $(LP_POWER_RTL_FILES) $(CHECK_SRAM_MODELS) $(LP_POWER_BENCH_FILES) \
	    $(LP_POWER_BUILD)/sim/load_rate_trace.sv > $(LP_POWER_BUILD)/sim/build.log 2>&1 \
	    || { grep -m5 '%Error' $(LP_POWER_BUILD)/sim/build.log; exit 1; }
	touch $@

$(LP_POWER_BUILD)/loads.tsv: $(LP_POWER_BUILD)/sim/obj/bench $(LP_POWER_FROM)/signoff-lc/power/instances.tsv
	timeout 600 $< +verilator+seed+1 +test=workload +case=workload +period_ns=8.474 +trace=$(LP_POWER_BUILD)/sim/workload.vcd \
	    > $(LP_POWER_BUILD)/sim/workload.log 2>&1; echo $$? > $(LP_POWER_BUILD)/sim/workload.log.rc
	@if grep -q 'BENCH FAIL' $(LP_POWER_BUILD)/sim/workload.log; then echo "workload with trace: FAIL"; exit 1; fi
	$(call passed,$(LP_POWER_BUILD)/sim/workload.log,workload with trace,^FIGURE|^BENCH PASS)
	python3 checks/load_rates.py count $(LP_POWER_BUILD)/sim/workload.vcd $(LP_POWER_FROM)/signoff-lc/power/instances.tsv $@
	rm -f $(LP_POWER_BUILD)/sim/workload.vcd

# RECORD
# $(call power_record,A0 TABLE,OUTPUT)
define power_record
	python3 checks/power_breakdown.py --a0-groups $(LP_POWER_BUILD)/a0/groups.tsv --a0-signoff $(1) \
	    --a0-nets $(LP_POWER_BUILD)/a0/clock_nets.tsv --a0-def $(LP_POWER_FROM)/signoff-lc/layout/final.def \
	    --a0-spef $(LP_POWER_FROM)/signoff-lc/parasitics/typ_1p20V_25C.spef --a0-period 8.474 \
	    --fast-groups $(LP_POWER_BUILD)/fast/groups.tsv --fast-signoff $(LP_POWER_FROM)/signoff-lc-fast/power/instances.tsv \
	    --fast-nets $(LP_POWER_BUILD)/fast/clock_nets.tsv --fast-def $(LP_POWER_FROM)/signoff-lc-fast/layout/final.def \
	    --fast-spef $(LP_POWER_FROM)/signoff-lc-fast/parasitics/typ_1p20V_25C.spef --fast-period 6.734 \
	    --loads $(LP_POWER_BUILD)/loads.tsv --out $(2)
endef

lc-lp-power-record: $(LP_POWER_BUILD)/a0/groups.tsv $(LP_POWER_BUILD)/fast/groups.tsv $(LP_POWER_BUILD)/loads.tsv
	@$(call power_record,$(LP_POWER_FROM)/signoff-lc/power/instances.tsv,$(LP_POWER_BUILD)/record.txt) \
	    > $(LP_POWER_BUILD)/record.log 2>&1; echo $$? > $(LP_POWER_BUILD)/record.log.rc
	$(call passed,$(LP_POWER_BUILD)/record.log,power record,^PASS power breakdown)

# A0's table with every register 1% over what the session computes
lc-lp-power-record-bad: $(LP_POWER_BUILD)/a0/groups.tsv $(LP_POWER_BUILD)/fast/groups.tsv $(LP_POWER_BUILD)/loads.tsv
	awk -f tests/cases/lp_power_registers_over.awk $(LP_POWER_FROM)/signoff-lc/power/instances.tsv > $(LP_POWER_BUILD)/registers_over.tsv
	@$(call power_record,$(LP_POWER_BUILD)/registers_over.tsv,$(LP_POWER_BUILD)/bad.txt) \
	    > $(LP_POWER_BUILD)/bad.log 2>&1; echo $$? > $(LP_POWER_BUILD)/bad.log.rc
	$(call caught,$(LP_POWER_BUILD)/bad.log,power record,^FAIL power breakdown: A0: the session.s registers draw)

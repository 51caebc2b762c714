include tools/tools.mk
.DEFAULT_GOAL := all

DESIGN := kosciuszko
BUILD := build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/$(DESIGN).func.sdc
COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)
SIGNOFF := signoff/$(DESIGN).toml
STREAM := klayout -b -r
STREAM_VERSION := $(shell klayout -v 2>/dev/null)

# Cells of the flat netlist counted by the top-level instance that their names begin with
UNIT_CELLS := awk '$$1 ~ /^(sg13g2_|RM_IHPSG13)/ && NF >= 2 { name = $$2; sub(/^\\/, "", name); \
    unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "top"; cells[unit]++ } \
    END { for (unit in cells) printf "%-16s %7d\n", unit, cells[unit] }'

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place route final power-sources signoff ci-flow picture equiv early floorplan-check check-bad signoff-ci ci clean FORCE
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
define stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): $$(date +%T)"
	@FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(PNR) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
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

$(BUILD)/sig/detail_place: $(BUILD)/scan_stitch.odb FORCE
	$(call sign,$< flow/detail_place.tcl $(COMMON),$(PNR_VERSION))
$(BUILD)/detail_place.odb: $(BUILD)/sig/detail_place
	$(call stage,detail_place,$(BUILD)/scan_stitch.odb,$@)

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
	$(call sign,$(BUILD)/final.def flow/stream.py flow/settings.tcl,$(STREAM_VERSION))
$(BUILD)/final.gds: $(BUILD)/sig/stream
	@echo "stream: $$(date +%T)"
	@FLOW_INPUT=$(BUILD)/final.def FLOW_OUTPUT=$@ $(STREAM) flow/stream.py > $(BUILD)/logs/stream.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/stream.log; exit 1; }
	@tail -1 $(BUILD)/logs/stream.log

# Timing at each corner and in each mode, one session each, on the extracted parasitics.
TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/final/$(mode)_$(corner).rpt))
$(BUILD)/reports/final/%.rpt: $(BUILD)/final.spef flow/report_final.tcl $(COMMON) constraints/$(DESIGN).shift.sdc
	@mkdir -p $(dir $@)
	@echo "report $*: $$(date +%T)"
	@FLOW_INPUT=$(BUILD)/final.odb FLOW_OUTPUT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PNR) flow/report_final.tcl > $(BUILD)/logs/report_$*.log 2>&1 || { tail -20 $(BUILD)/logs/report_$*.log; exit 1; }
	@grep -E '^(worst slack|tns)' $@ | paste -sd ' ' | sed 's/^/  /'

$(BUILD)/sig/final_picture: $(BUILD)/final.odb FORCE
	$(call sign,$(BUILD)/final.def flow/picture.tcl flow/settings.tcl,)
$(BUILD)/final.png: $(BUILD)/sig/final_picture
	@FLOW_INPUT=$(BUILD)/final.def FLOW_OUTPUT=$@ FLOW_RESOLUTION=3.5 $(VIEWER) flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture: $@"

# Feed points of the grid for the sign-off configuration, pasted under [power] there.
power-sources: $(BUILD)/final.odb
	@FLOW_INPUT=$(BUILD)/final.odb FLOW_OUTPUT=$(BUILD)/power_sources.toml $(PNR) flow/power_sources.tcl > $(BUILD)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/power_sources.log; exit 1; }
	@cat $(BUILD)/power_sources.toml

route: $(BUILD)/final.odb
final: $(BUILD)/final.gds $(BUILD)/final.png $(TIMING_VIEWS)

signoff: final
	signoff run $(SIGNOFF) --out build/signoff -j 8

floorplan: $(BUILD)/power_grid.odb
ci-flow: $(BUILD)/scan_stitch.odb
place: $(BUILD)/reports/placed/summary.rpt

# PICTURE
$(BUILD)/sig/picture: $(BUILD)/detail_place.odb FORCE
	$(call sign,$(BUILD)/detail_place.def flow/picture.tcl flow/settings.tcl,)
$(BUILD)/$(DESIGN).png: $(BUILD)/sig/picture
	@FLOW_INPUT=$(BUILD)/detail_place.def FLOW_OUTPUT=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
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

# SIGN-OFF CHECKS
signoff-ci:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff-ci

early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF) --early $(BUILD)/scan_stitch.def

# FLOORPLAN AND SCAN TARGETS
floorplan-check: $(BUILD)/scan_stitch.odb
	@FLOW_INPUT=$(BUILD)/scan_stitch.odb $(PNR) checks/floorplan_check.tcl > $(BUILD)/logs/floorplan_check.log 2>&1 \
	    || { cat $(BUILD)/logs/floorplan_check.log | grep -v '^read '; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/logs/floorplan_check.log

# The check must fail on a layout with a mirrored SRAM turned the wrong way.
check-bad: $(BUILD)/scan_stitch.odb
	@FLOW_INPUT=$(BUILD)/scan_stitch.odb FLOW_CASE=tests/cases/floorplan_bad.tcl $(PNR) checks/floorplan_check.tcl \
	    > $(BUILD)/logs/floorplan_check_bad.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "floorplan check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/logs/floorplan_check_bad.log
	@echo "floorplan check caught the bad layout"

# CI
ci: signoff-ci ci-flow equiv early floorplan-check check-bad

clean:
	rm -rf $(BUILD)

FORCE:

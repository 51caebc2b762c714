# MUTANT 92
# Stepping C's control mutant 92 sets 'sets_ahead_next != 0 && cost_room' to 1 in the cost ready
# term. It is equivalent if the port being done implies that term, which is proved by induction
# on the walk and its west skid buffers. The one assumption of that proof, that the north port
# closes no set that was not requested, is proved on the assembler and the north skid buffer.
# The files come from a design description, stepping C's by default. A design whose assembler
# streams through a head queue (the low-cost derivative) has its own assembler harness.
MUTANT92_DESIGN ?= eco/kosciuszko_c.json
FORMAL_BUILD ?= build/formal
SBY := sby

MUTANT92_QUEUE = $(shell test -f $(MUTANT92_DESIGN) && python3 -c 'import json, sys; \
    print(*[name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("/head_queue.sv")])' $(MUTANT92_DESIGN))
MUTANT92_SETS = $(if $(MUTANT92_QUEUE),sets_lc,sets)
MUTANT92_SETS_TOP = $(if $(MUTANT92_QUEUE),set_order_proof_lc,set_order_proof)
MUTANT92_HEADER_LAST = $(if $(MUTANT92_QUEUE),tests/cases/mutant92_lc_header_last.patch,tests/cases/mutant92_header_last.patch)

.PHONY: mutant-92-proof mutant-92-proof-bad

# $(call mutant92,FOLDER,TASKS,SED) copies the job and its properties into FOLDER and runs TASKS
# on the design's files, edited by SED. The kit's clock gate comes from tb/, as for the bench.
define mutant92
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(MUTANT92_DESIGN) || { echo "mutant 92 proof: no $(MUTANT92_DESIGN)"; exit 1; }
	@cp tools/formal/mutant92.sby checks/mutant92_props.sv checks/mutant92_props_lc.sv $(1)/
	@python3 -c 'import json, os, sys; [print(os.path.abspath(name)) for name in json.load(open(sys.argv[1]))["files"]]' \
	    $(MUTANT92_DESIGN) | sed $(3) > $(1)/design.f
	@echo $(CURDIR)/tb/sg13g2_slgcp_1.sv >> $(1)/design.f
	@for file in $$(cat $(1)/design.f); do test -f $$file || { echo "mutant 92 proof: no $$file"; exit 1; }; done
	@start=$$(date +%s); (cd $(1) && timeout 900 $(SBY) -f -j 4 mutant92.sby $(2)) > $(1)/sby.log 2>&1; \
	    echo $$? > $(1)/sby.log.rc; echo "$(1): $$(( $$(date +%s) - start )) s"
endef

mutant-92-proof: rtl-c
	$(call mutant92,$(FORMAL_BUILD)/mutant92,ready ready_cover $(MUTANT92_SETS) $(MUTANT92_SETS)_cover,-e '')
	$(call passed,$(FORMAL_BUILD)/mutant92/sby.log,mutant 92 proof,DONE .PASS|successful proof|reached cover)

# Each patch breaks one half of the argument: the port stays done past its cost, and the
# assembler closes a set at its header beat (the derivative's assembler has a patch of its own).
# The same proof must fail on each.
mutant-92-proof-bad: rtl-c
	@mkdir -p $(FORMAL_BUILD)/bad
	@patch -s -o $(abspath $(FORMAL_BUILD))/bad/qt_walk.sv $$(python3 -c 'import json, sys; \
	    print(*[name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("/qt_walk.sv")])' $(MUTANT92_DESIGN)) \
	    < tests/cases/mutant92_done_kept.patch
	@patch -s -o $(abspath $(FORMAL_BUILD))/bad/ref_assembler.sv $$(python3 -c 'import json, sys; \
	    print(*[name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("/ref_assembler.sv")])' $(MUTANT92_DESIGN)) \
	    < $(MUTANT92_HEADER_LAST)
	$(call mutant92,$(FORMAL_BUILD)/done_kept,ready,-e 's|.*/qt_walk.sv$$|$(abspath $(FORMAL_BUILD))/bad/qt_walk.sv|')
	$(call caught,$(FORMAL_BUILD)/done_kept/sby.log,mutant 92 proof,basecase: .* Assert failed in cost_ready_proof: done_has_set_and_room$$)
	$(call mutant92,$(FORMAL_BUILD)/header_last,$(MUTANT92_SETS),-e 's|.*/ref_assembler.sv$$|$(abspath $(FORMAL_BUILD))/bad/ref_assembler.sv|')
	$(call caught,$(FORMAL_BUILD)/header_last/sby.log,mutant 92 proof,basecase: .* Assert failed in $(MUTANT92_SETS_TOP): sent_after_request$$)

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# LAYOUT
# The router reads OpenROAD's Tcl. A warning that an object was not found means that a
# constraint or a query named nothing, which stops the flow.
PNR := laypnr -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .* not found

# EQUIVALENCE
EQUIV := tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# SIMULATION
SIM := poppy

# PICTURES
# The router draws no picture, so OpenROAD itself does, without a display.
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Each tool that the flow runs must be installed.
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck openroad signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Tool commands for the flow

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck
VIEWER ?= openroad
SIGNOFF ?= signoff

# Synthesize the RTL: $(call synthesize,FOLDER,SDC,LOG)
synthesize = FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(FLOW_THREADS) $(RTL_FILES) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

# Run a layout script: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# Run a script in the open viewer, which reads DEF: $(call view,SCRIPT,LOG)
view = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }

# Prove a netlist equal to the RTL: $(call prove,NETLIST,STAGES,FOLDER,LOG)
prove = FLOW_HOME=$(FLOW_HOME) tools/equiv.sh $(1) $(2) $(3) $(FLOW_THREADS) $(RTL_FILES) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }

# Run the early sign-off of a configuration on a placed DEF: $(call signoff_early,CONFIG,DEF)
signoff_early = $(SIGNOFF) run $(1) --early $(2)

# Check that every tool of the flow is installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(VIEWER) $(SIGNOFF); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

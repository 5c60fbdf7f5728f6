# Hand-off views of the final layout

HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

HANDOFF_LIBERTY_VIEWS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iqt_%.lib)
HANDOFF_SPEF_VIEWS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iqt_%.spef)
HANDOFF_SDC_VIEWS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.final.sdc)

# Layout and clock report as the final stage wrote them
$(HANDOFF_DIR)/iqt.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/iqt.clock.rpt: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).clock.rpt $@

# Abstract of the L, with the notch open
$(HANDOFF_DIR)/iqt.lef: $(FINAL).odb flow/handoff.tcl $(TCL_INPUTS)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: abstract and netlist"
	HANDOFF_IN=$(FINAL) HANDOFF_OUT=$(HANDOFF_DIR)/iqt \
	$(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/abstract.log)
	@grep '^handoff:' $(HANDOFF_LOGS)/abstract.log

# Netlist of the final stage, without fill, decap and tap cells
$(HANDOFF_DIR)/iqt.v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

# Timing model and parasitics of each corner, one session a corner
$(HANDOFF_LIBERTY_VIEWS): $(HANDOFF_DIR)/iqt_%.lib: $(FINAL).odb flow/handoff_timing.tcl flow/settings.tcl constraints/iqt_func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $* corner"
	HANDOFF_CORNER=$* HANDOFF_IN=$(FINAL) HANDOFF_SDC=constraints/iqt_func.sdc \
	HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/iqt_$*_model.sdc HANDOFF_OUT=$(HANDOFF_DIR)/iqt_$* \
	$(call layout,flow/handoff_timing.tcl,$(HANDOFF_LOGS)/timing_$*.log)
	@grep -E '^(handoff:|wns|worst)' $(HANDOFF_LOGS)/timing_$*.log

$(HANDOFF_SPEF_VIEWS): $(HANDOFF_DIR)/iqt_%.spef: $(HANDOFF_DIR)/iqt_%.lib

# Constraints of each mode, as written and as applied to the final layout
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.sdc): $(HANDOFF_DIR)/iqt_%.sdc: constraints/iqt_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.final.sdc): $(HANDOFF_DIR)/iqt_%.final.sdc: constraints/iqt_%.sdc \
		$(FINAL).odb $(HANDOFF_DIR)/iqt_slow.spef flow/handoff_sdc.tcl $(TCL_INPUTS)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_IN=$(FINAL) HANDOFF_SPEF=$(HANDOFF_DIR)/iqt_slow.spef HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*.log)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-liberty handoff-spef handoff-sdc
handoff-gds: $(HANDOFF_DIR)/iqt.gds $(HANDOFF_DIR)/iqt.clock.rpt
handoff-lef: $(HANDOFF_DIR)/iqt.lef
handoff-netlist: $(HANDOFF_DIR)/iqt.v
handoff-liberty: $(HANDOFF_LIBERTY_VIEWS)
handoff-spef: $(HANDOFF_SPEF_VIEWS)
handoff-sdc: $(HANDOFF_SDC_VIEWS)
handoff: handoff-gds handoff-lef handoff-netlist handoff-liberty handoff-spef handoff-sdc
	@ls -l $(HANDOFF_DIR)

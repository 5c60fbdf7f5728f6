# Hand-off views of the final layout

HANDOFF_LAYOUT ?= $(FINAL)
HANDOFF_CONFIG ?= $(FLOW_SIGNOFF_CONFIG)
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

# Constraints: the functional mode of each speed grade by its period in ps, and the shift mode
HANDOFF_GRADES := 833 943
HANDOFF_MODES := $(HANDOFF_GRADES:%=func_%) shift

HANDOFF_LIBERTY_VIEWS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iqt_%.lib)
HANDOFF_SPEF_VIEWS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iqt_%.spef)
HANDOFF_SDC_VIEWS := $(HANDOFF_DIR)/iqt_func.sdc $(HANDOFF_DIR)/port_registers.tcl \
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.final.sdc)

# Layout as the final stage wrote it
$(HANDOFF_DIR)/iqt.gds: $(HANDOFF_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# Clock report of the final layout in functional mode, on its extracted wires, with its verdicts
$(HANDOFF_DIR)/iqt.clock.rpt: $(HANDOFF_LAYOUT).odb scripts/clock_report.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CHECK_DB=$(HANDOFF_LAYOUT).odb CHECK_SPEF=$(HANDOFF_LAYOUT).spef CHECK_MODE=func CHECK_REPORT=$@ CHECK_REPORT_ONLY=1 \
	$(call layout,scripts/clock_report.tcl,$(HANDOFF_LOGS)/clock.log)
	@grep '^clock_report:' $@

# Spare-cell list: instance, cell, type, kind and place of every spare, from the final layout
$(HANDOFF_DIR)/iqt.spares.csv: $(HANDOFF_LAYOUT).odb scripts/spare_cells.tcl flow/spare_islands.tcl
	@mkdir -p $(HANDOFF_LOGS)
	SPARE_LAYOUT=$(HANDOFF_LAYOUT).odb SPARE_PLAN="$(SPARE_PLAN)" SPARE_SDC=constraints/iqt_func.sdc \
	SPARE_CELLS=$(HANDOFF_LOGS)/spare_cells.tsv SPARE_LIST=$@ \
	$(call layout,scripts/spare_cells.tcl,$(HANDOFF_LOGS)/spare_cells.log)
	@grep '^spare_cells:' $(HANDOFF_LOGS)/spare_cells.log

# Abstract of the L, with the notch open
$(HANDOFF_DIR)/iqt.lef: $(HANDOFF_LAYOUT).odb flow/handoff.tcl $(TCL_INPUTS)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: abstract and netlist"
	HANDOFF_IN=$(HANDOFF_LAYOUT) HANDOFF_OUT=$(HANDOFF_DIR)/iqt \
	$(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/abstract.log)
	@grep '^handoff:' $(HANDOFF_LOGS)/abstract.log

# Netlist of the final stage, without fill, decap and tap cells
$(HANDOFF_DIR)/iqt.v: $(HANDOFF_LAYOUT).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT).v $@

# Timing model and parasitics of each corner, one session a corner
$(HANDOFF_LIBERTY_VIEWS): $(HANDOFF_DIR)/iqt_%.lib: $(HANDOFF_LAYOUT).odb flow/handoff_timing.tcl flow/settings.tcl constraints/iqt_func.sdc \
		constraints/port_registers.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $* corner"
	HANDOFF_CORNER=$* HANDOFF_IN=$(HANDOFF_LAYOUT) HANDOFF_SDC=constraints/iqt_func.sdc \
	HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/iqt_$*_model.sdc HANDOFF_OUT=$(HANDOFF_DIR)/iqt_$* \
	$(call layout,flow/handoff_timing.tcl,$(HANDOFF_LOGS)/timing_$*.log)
	@grep -E '^(handoff:|wns|worst)' $(HANDOFF_LOGS)/timing_$*.log

$(HANDOFF_SPEF_VIEWS): $(HANDOFF_DIR)/iqt_%.spef: $(HANDOFF_DIR)/iqt_%.lib

# Constraints of each mode, as written and as applied to the final layout
# The functional constraints source the port register search from their own folder, and each
# grade's file sets its period before it sources them.
$(HANDOFF_DIR)/iqt_func.sdc $(HANDOFF_DIR)/iqt_shift.sdc $(HANDOFF_DIR)/port_registers.tcl: $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GRADES:%=$(HANDOFF_DIR)/iqt_func_%.sdc): $(HANDOFF_DIR)/iqt_func_%.sdc: flow/handoff.mk
	@mkdir -p $(@D)
	printf '%s\n' "# Functional mode constraints at $* ps, written by flow/handoff.mk" "" \
		"set iqt_period $*" "source [file join [file dirname [info script]] iqt_func.sdc]" > $@

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/iqt_%.final.sdc): $(HANDOFF_DIR)/iqt_%.final.sdc: $(HANDOFF_DIR)/iqt_%.sdc \
		$(HANDOFF_DIR)/iqt_func.sdc $(HANDOFF_DIR)/port_registers.tcl $(HANDOFF_LAYOUT).odb $(HANDOFF_DIR)/iqt_slow.spef \
		flow/handoff_sdc.tcl $(TCL_INPUTS)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_IN=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$(HANDOFF_DIR)/iqt_slow.spef HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*.log)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-liberty handoff-spef handoff-sdc handoff-spares
handoff-gds: $(HANDOFF_DIR)/iqt.gds $(HANDOFF_DIR)/iqt.clock.rpt
handoff-spares: $(HANDOFF_DIR)/iqt.spares.csv
handoff-lef: $(HANDOFF_DIR)/iqt.lef
handoff-netlist: $(HANDOFF_DIR)/iqt.v
handoff-liberty: $(HANDOFF_LIBERTY_VIEWS)
handoff-spef: $(HANDOFF_SPEF_VIEWS)
handoff-sdc: $(HANDOFF_SDC_VIEWS)
HANDOFF_VIEWS := handoff-gds handoff-lef handoff-netlist handoff-liberty handoff-spef handoff-sdc handoff-spares
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_DIR)

# Checks that read each hand-off view back
# They read the views as built and never build them, so a missing view fails its check.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)_check
HANDOFF_CHECKS := abstract timing sdc files parasitics spares
TIMER ?= sta

# Run a check in the open viewer or timer, and show its verdicts: $(call view_check,SCRIPT,LOG)
HANDOFF_VERDICTS := '^(ok|FAIL|  |check_handoff)'
view_check = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { grep -E $(HANDOFF_VERDICTS) $(2) || tail -20 $(2); exit 1; }
time_check = $(TIMER) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { grep -E $(HANDOFF_VERDICTS) $(2) || tail -20 $(2); exit 1; }

.PHONY: check-handoff $(HANDOFF_CHECKS:%=check-handoff-%)
check-handoff:
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory check-handoff-$$check; then \
	        echo "check-handoff $$check: PASS"; \
	    else \
	        echo "check-handoff $$check: FAIL"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "check-handoff: $$(( $(words $(HANDOFF_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Run every corner or mode of a check, and fail after the last one
check-handoff-timing check-handoff-parasitics: check-handoff-%:
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) --no-print-directory check-handoff-$*-$$corner || failed=1; \
	done; \
	test $$failed -eq 0

check-handoff-sdc:
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	    $(MAKE) --no-print-directory check-handoff-sdc-$$mode || failed=1; \
	done; \
	test $$failed -eq 0

# Abstract against the final DEF
check-handoff-abstract:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_LEF=$(HANDOFF_DIR)/iqt.lef CHECK_DEF=$(HANDOFF_LAYOUT).def \
	$(call view_check,scripts/check_handoff_abstract.tcl,$(HANDOFF_CHECK_DIR)/abstract.log)
	@grep -E $(HANDOFF_VERDICTS) $(HANDOFF_CHECK_DIR)/abstract.log

# Timing model of a corner against the final layout's own timing at that corner
check-handoff-timing-%:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_CORNER=$* CHECK_DB=$(HANDOFF_LAYOUT).odb CHECK_SPEF=$(HANDOFF_DIR)/iqt_$*.spef \
	CHECK_SDC=constraints/iqt_func.sdc CHECK_TABLE=$(HANDOFF_CHECK_DIR)/timing_$*.tsv \
	$(call layout,scripts/check_handoff_timing.tcl,$(HANDOFF_CHECK_DIR)/timing_$*.log)
	@grep '^check_handoff_timing' $(HANDOFF_CHECK_DIR)/timing_$*.log
	CHECK_LIBERTY=$(HANDOFF_DIR)/iqt_$*.lib CHECK_WRAPPER=scripts/check_handoff_wrapper.v \
	CHECK_TABLE=$(HANDOFF_CHECK_DIR)/timing_$*.tsv \
	$(call time_check,scripts/check_handoff_model.tcl,$(HANDOFF_CHECK_DIR)/model_$*.log)
	@grep -E $(HANDOFF_VERDICTS) $(HANDOFF_CHECK_DIR)/model_$*.log

# Written constraints of a mode against the final layout, with the mode's clock period in ps
check-handoff-sdc-%:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_SDC=$(HANDOFF_DIR)/iqt_$*.final.sdc CHECK_COMMITTED_SDC=constraints/iqt_$(firstword $(subst _, ,$*)).sdc \
	CHECK_PERIOD=$(if $(filter shift,$*),10000,$(lastword $(subst _, ,$*))) CHECK_DEF=$(HANDOFF_LAYOUT).def \
	$(call view_check,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECK_DIR)/sdc_$*.log)
	@grep -E $(HANDOFF_VERDICTS) $(HANDOFF_CHECK_DIR)/sdc_$*.log

# Netlist and GDS against the files that sign-off reads
check-handoff-files: $(HANDOFF_CONFIG)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_FINAL=$(HANDOFF_LAYOUT) CHECK_CONFIG=$(HANDOFF_CONFIG) CHECK_SCRATCH=$(HANDOFF_CHECK_DIR)/files \
	$(call view_check,scripts/check_handoff_files.tcl,$(HANDOFF_CHECK_DIR)/files.log)
	@grep -E $(HANDOFF_VERDICTS) $(HANDOFF_CHECK_DIR)/files.log

# Parasitics of a corner against the hand-off netlist
check-handoff-parasitics-%:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_CORNER=$* CHECK_NETLIST=$(HANDOFF_DIR)/iqt.v CHECK_SPEF=$(HANDOFF_DIR)/iqt_$*.spef \
	$(call time_check,scripts/check_handoff_parasitics.tcl,$(HANDOFF_CHECK_DIR)/parasitics_$*.log)
	@grep '^check_handoff_parasitics' $(HANDOFF_CHECK_DIR)/parasitics_$*.log

# Spare-cell list against the final DEF and the hand-off netlist
check-handoff-spares:
	python3 scripts/check_handoff_spares.py --list $(HANDOFF_DIR)/iqt.spares.csv --def $(HANDOFF_LAYOUT).def \
		--netlist $(HANDOFF_DIR)/iqt.v

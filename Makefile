# Melfi-IQT build

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/iqt.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test model cases cases-current unit function throughput-2.1 throughput-chroma throughput-mts signoff clean

# Everything that continuous integration runs
TEST_STEPS := model cases-current unit function throughput-2.1 throughput-chroma throughput-mts check-cycles check-xcheck \
	flow-ci
test: $(TEST_STEPS)
	@echo "test: model, cases, unit, function, release 2.1, chroma-alone and MTS throughput, cycle identity, four-state and placed-flow checks passed"
	@echo "$(words $(TEST_STEPS)) passed, 0 failed"

# Reference model self-test
model:
	python3 model/test_model.py

# Regenerate the bench cases, the regression sets of releases 2.0 and 1.1, the throughput sets
# and the 4:0:0 set
cases:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --set release-2.0
	python3 model/gen_cases.py --set release-1.1
	python3 model/gen_cases.py --set throughput-2.1
	python3 model/gen_cases.py --set throughput-chroma
	python3 model/gen_cases.py --set throughput-mts
	python3 model/gen_cases.py --set mono

# Check that the committed cases of every set are what the generator writes
cases-current:
	@rm -rf build/cases build/cases-*.log
	@mkdir -p build/cases/release-2.0 build/cases/release-1.1 build/cases/throughput-2.1 build/cases/throughput-chroma \
		build/cases/throughput-mts build/cases/mono
	python3 model/gen_cases.py --out build/cases > build/cases-2.1.log
	python3 model/gen_cases.py --set release-2.0 --out build/cases/release-2.0 > build/cases-2.0.log
	python3 model/gen_cases.py --set release-1.1 --out build/cases/release-1.1 > build/cases-1.1.log
	python3 model/gen_cases.py --set throughput-2.1 --out build/cases/throughput-2.1 > build/cases-throughput-2.1.log
	python3 model/gen_cases.py --set throughput-chroma --out build/cases/throughput-chroma > build/cases-throughput-chroma.log
	python3 model/gen_cases.py --set throughput-mts --out build/cases/throughput-mts > build/cases-throughput-mts.log
	python3 model/gen_cases.py --set mono --out build/cases/mono > build/cases-mono.log
	diff -rq tests/cases build/cases
	@echo "cases: committed cases of the current set, of the release 2.0 and 1.1 sets, of the throughput sets and of the 4:0:0 set match the generator"

# Unit tests: the passes' matrix lookup, the passes on narrow TUs, the dequantizer and
# coefficient buffer, the banks with retire, and the 4:0:0 flag that each unit's count loads
unit:
	tests/unit/run_matrix.sh
	tests/unit/run_narrow.sh
	tests/unit/run_front.sh
	tests/unit/run_back.sh
	tests/unit/run_mono_flag.sh

# RTL checks of the sign-off command: lock, design, bench and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# Workload run of a stream whose chroma is requested the release 2.1 way, apart from the workload run.
# Every segment must reach THROUGHPUT_FLOOR samples a cycle.
THROUGHPUT_FLOOR ?= 0.70
throughput-2.1:
	scripts/throughput.sh --set throughput-2.1 --floor $(THROUGHPUT_FLOOR) --out $(CHECK_DIR)/throughput-2.1

# Workload run of narrow chroma streams with chroma alone coded. The specification holds every unit of such a
# stream to the cycles that 4K60 allows a 64x64 unit at 943 ps, not to a rate in samples a cycle.
CHROMA_UNIT_CYCLES ?= 8727
throughput-chroma:
	scripts/throughput.sh --set throughput-chroma --floor 0 --unit-cycles $(CHROMA_UNIT_CYCLES) \
		--out $(CHECK_DIR)/throughput-chroma

# Workload run of fully coded inter streams whose luma takes DST-VII or DCT-VIII on each side, as
# explicit MTS allows inter CUs of at most 32x32 samples. Every segment must reach THROUGHPUT_FLOOR.
throughput-mts:
	scripts/throughput.sh --set throughput-mts --floor $(THROUGHPUT_FLOOR) --out $(CHECK_DIR)/throughput-mts

# Own checks: scan shift through every chain, unknown control outputs after reset,
# the clock report for the notch, and the floorplan and cell targets
CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(PLACED).v
CHECK_DB ?= $(FLOW_DIR)/post_cts/iqt.post_cts.odb

.PHONY: check-scan check-xcheck check-xcheck-netlist check-cycles check-clock check-clock-func check-clock-shift check-targets
check-scan:
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_DIR)/scan

XCHECK_RTL ?= .
check-xcheck:
	XCHECK_RTL=$(XCHECK_RTL) XCHECK_NETLIST= scripts/xcheck.sh codedgroups $(CHECK_DIR)/xcheck

# The same check on a flat netlist, which the bench reads through a generated wrapper
check-xcheck-netlist:
	XCHECK_NETLIST=$(CHECK_NETLIST) scripts/xcheck.sh codedgroups $(CHECK_DIR)/xcheck-netlist

# Cycle identity of every bench run at the ports with the RTL of a reference commit, set by set: the current cases
# and the regression set of release 2.0 against release 3.1's RTL, whose 2-wide chroma TUs take fewer cycles, the
# regression set of release 1.1 against release 2.1's RTL, and the 4:0:0 set against release 2.3.1's patched RTL.
# CYCLES_RTL names another RTL root, and NETLIST=FILE simulates a netlist. Each set has the reference's cycle
# counts and trace hashes in tests/cycles, for a clone without the commit.
# CYCLES_OPTIONS=--hashes compares with those alone, and CYCLE_SET_NAMES picks some of the sets.
REPAIR_REFERENCE ?= e67012e
CYCLES_REFERENCE ?= f0b6292
MONO_REFERENCE ?= b0f2d93
CYCLES_RTL ?= .
CYCLES_JOBS ?= 4
CYCLES_OPTIONS ?=
CYCLE_SETS := current:tests/cases:$(REPAIR_REFERENCE) release-2.0:tests/cases/release-2.0:$(REPAIR_REFERENCE) \
	release-1.1:tests/cases/release-1.1:$(CYCLES_REFERENCE) mono:tests/cases/mono:$(MONO_REFERENCE)
CYCLE_SET_NAMES ?= $(foreach set,$(CYCLE_SETS),$(firstword $(subst :, ,$(set))))

# Run the cycle comparison on each set: $(call each_cycle_set,OPTIONS,FOLDER)
define each_cycle_set
	@for set in $(filter $(addsuffix :%,$(CYCLE_SET_NAMES)),$(CYCLE_SETS)); do \
	    IFS=: read -r name cases reference <<< "$$set"; \
	    scripts/compare_cycles.sh $(1) --reference $$reference --cases $$cases --reference-file tests/cycles/$$name.txt \
	        --jobs $(CYCLES_JOBS) --out $(2)/$$name || exit 1; \
	done
endef

.PHONY: check-netlist-cycles check-cycles-reference
check-cycles:
	$(call each_cycle_set,--rtl $(CYCLES_RTL) $(CYCLES_OPTIONS),$(CHECK_DIR)/cycles)

check-netlist-cycles:
	@test -n "$(NETLIST)" || { echo "check-netlist-cycles: give the netlist as NETLIST=FILE"; exit 1; }
	$(call each_cycle_set,--netlist $(NETLIST),$(CHECK_DIR)/netlist-cycles)

# Write the reference files of the sets from their reference commits
check-cycles-reference:
	$(call each_cycle_set,--write-reference,$(CHECK_DIR)/cycles)

# Share of the workload run's clock edges with each gate's enable high, by gate and by register group
.PHONY: gate-activity
gate-activity: $(SYNTH_NETLIST)
	scripts/gate_activity.sh --netlist $(SYNTH_NETLIST) --out $(CHECK_DIR)/activity

check-clock: check-clock-func check-clock-shift
	@cat $(CHECK_DIR)/clock/clock_func.rpt $(CHECK_DIR)/clock/clock_shift.rpt > $(CHECK_DIR)/clock/clock.rpt

check-clock-func check-clock-shift: check-clock-%:
	@mkdir -p $(CHECK_DIR)/clock
	CHECK_DB=$(CHECK_DB) $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) CHECK_MODE=$* CHECK_REPORT=$(CHECK_DIR)/clock/clock_$*.rpt \
	$(call layout,scripts/clock_report.tcl,$(CHECK_DIR)/clock/clock_$*.log)

# The die and every pin of the final layout against release 1.1's, which the outline froze
PINS_REFERENCE ?= tests/pins/release-1.1.pins
.PHONY: check-pins
check-pins:
	scripts/compare_pins.py $(if $(CHECK_DEF),$(CHECK_DEF),$(FINAL).def) $(PINS_REFERENCE)

# The design targets include routed wires, so they read the final layout unless told otherwise
check-targets: CHECK_DB = $(FINAL).odb
check-targets:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) $(call layout,scripts/design_targets.tcl,$(CHECK_DIR)/design_targets.log)
	@grep -E '^(ok|FAIL|design_targets)' $(CHECK_DIR)/design_targets.log

# Supply vias and straps within the access distance of an SRAM signal pin on M4 or M5, in the
# final layout unless CHECK_DB or CHECK_DEF names another
.PHONY: check-sram-access
check-sram-access:
	@mkdir -p $(CHECK_DIR)
	$(if $(filter command line,$(origin CHECK_DB)),CHECK_DB=$(CHECK_DB),$(if $(CHECK_DEF),CHECK_DEF=$(CHECK_DEF),CHECK_DB=$(FINAL).odb)) \
	$(call layout,scripts/check_sram_pin_access.tcl,$(CHECK_DIR)/sram_pin_access.log)
	@grep -E '^(pin |sram_pin_access)' $(CHECK_DIR)/sram_pin_access.log

# Worst setup paths at SS and hold endpoints at FF in functional mode, on the final layout.
# PATHS_DB, PATHS_SPEF and PATHS_SDC take another layout, such as an older release's.
PATHS_DB ?= $(FINAL).odb
PATHS_SPEF ?= $(FINAL).spef
PATHS_SDC ?= constraints/iqt_func.sdc
PATHS_COUNT ?= 5
PATHS_TIME = PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) PATHS_SDC=$(PATHS_SDC) PATHS_COUNT=$(PATHS_COUNT)
.PHONY: report-paths report-retire
report-paths:
	@mkdir -p $(CHECK_DIR)
	PATHS_CORNER=slow PATHS_SIDE=max PATHS_ENDS= $(PATHS_TIME) $(call layout,scripts/worst_paths.tcl,$(CHECK_DIR)/paths_setup.log)
	PATHS_CORNER=fast PATHS_SIDE=min PATHS_ENDS= $(PATHS_TIME) $(call layout,scripts/worst_paths.tcl,$(CHECK_DIR)/paths_hold.log)
	@sed -n '/^worst paths/,$$p' $(CHECK_DIR)/paths_setup.log $(CHECK_DIR)/paths_hold.log

# Worst setup path at SS and hold path at FF into each stage of retire's read cycle
RETIRE_STAGES ?= scripts/retire_read_cycle.stages
RETIRE_DIR ?= $(CHECK_DIR)/retire
report-retire:
	@mkdir -p $(RETIRE_DIR)
	PATHS_CORNER=slow PATHS_SIDE=max PATHS_ENDS=$(RETIRE_STAGES) $(PATHS_TIME) \
	$(call layout,scripts/worst_paths.tcl,$(RETIRE_DIR)/retire_setup.log)
	PATHS_CORNER=fast PATHS_SIDE=min PATHS_ENDS=$(RETIRE_STAGES) $(PATHS_TIME) \
	$(call layout,scripts/worst_paths.tcl,$(RETIRE_DIR)/retire_hold.log)
	@sed -s -n '/^worst paths/p; /^stage /p; /stages:/,$$p' $(RETIRE_DIR)/retire_setup.log $(RETIRE_DIR)/retire_hold.log

# Setup slack at SS in functional mode by path class and by unit. A placed layout is read with
# PATHS_SPEF empty, which times placement estimates before the tree.
PATHS_CLASSES_LOG ?= $(CHECK_DIR)/path_classes.log
.PHONY: report-path-classes
report-path-classes:
	@mkdir -p $(dir $(PATHS_CLASSES_LOG))
	PATHS_STAGES=$(RETIRE_STAGES) $(PATHS_TIME) $(call layout,scripts/path_classes.tcl,$(PATHS_CLASSES_LOG))
	@sed -n '/^path classes: [^ ]*odb/p; /^setup slack by/,$$p' $(PATHS_CLASSES_LOG)

# Spare cells of the final layout: each in its island's place, tied, and in a chain away from its
# ends, and the distance from every logic cell to the nearest free spare of each gate type.
# SPARE_LAYOUT and SPARE_PLAN (the island lists of placement and of the routed repair) take another layout,
# such as an older release's. After a metal-only ECO,
# SPARE_USED lists the pins of the spares it used with their nets, and SPARE_NEW the tied inputs of the
# cells it left without a load.
SPARE_LAYOUT ?= $(FINAL).odb
SPARE_PLAN ?= $(FLOW_DIR)/global_place/iqt.global_place.spares $(FLOW_DIR)/eco/iqt.eco.spares
SPARE_DIR ?= $(CHECK_DIR)/spares
SPARE_USED ?=
SPARE_NEW ?=
.PHONY: check-spares
check-spares:
	@mkdir -p $(SPARE_DIR)
	SPARE_LAYOUT=$(SPARE_LAYOUT) SPARE_PLAN="$(SPARE_PLAN)" SPARE_SDC=constraints/iqt_func.sdc \
	SPARE_USED=$(SPARE_USED) SPARE_NEW=$(SPARE_NEW) \
	SPARE_CELLS=$(SPARE_DIR)/spare_cells.tsv SPARE_LIST=$(SPARE_DIR)/spare_cells.csv \
	$(call layout,scripts/spare_cells.tcl,$(SPARE_DIR)/spare_cells.log)
	@grep '^spare_cells:' $(SPARE_DIR)/spare_cells.log
	python3 scripts/spare_report.py $(SPARE_DIR)/spare_cells.tsv --report $(SPARE_DIR)/spare_cells.rpt

# Latest arrival of scan_en at every scan-enable and clock gate test-enable pin at SS, beside the flow's multicycle,
# on the final layout. SCAN_EN_DB and SCAN_EN_SPEF take another layout, such as an older release's.
SCAN_EN_DB ?= $(FINAL).odb
SCAN_EN_SPEF ?= $(FINAL).spef
.PHONY: report-scan-enable
report-scan-enable:
	@mkdir -p $(CHECK_DIR)
	SCAN_EN_DB=$(SCAN_EN_DB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) $(call layout,scripts/scan_enable.tcl,$(CHECK_DIR)/scan_enable.log)
	@grep -E '^(ok|FAIL|scan flops|clock gates|scan_enable)' $(CHECK_DIR)/scan_enable.log

# Everything from a clean checkout to GDS, the whole sign-off and the own checks on the result.
# An own check that fails is open when signoff/pending lists its key, and fails the target otherwise.
OWN_CHECKS := scan_shift:check-scan xcheck:check-xcheck xcheck_netlist:check-xcheck-netlist clock_report:check-clock \
	design_targets:check-targets pins:check-pins cycles:check-netlist-cycles spare_cells:check-spares sram_pin_access:check-sram-access
RELEASE_CHECKS := CHECK_NETLIST=$(FINAL).v CHECK_DB=$(FINAL).odb CHECK_SPEF=$(FINAL).spef CHECK_DEF=$(FINAL).def NETLIST=$(FINAL).v

# Run own checks: $(call own_checks,KEY PREFIX,CHECKS,MAKE VARIABLES)
define own_checks
	@failed=0; \
	for pair in $(2); do \
	    key=$(1)$${pair%%:*}; \
	    target=$${pair#*:}; \
	    if $(MAKE) $$target $(3); then \
	        echo "own check $$key: PASS"; \
	    elif grep -q "^$$key " signoff/pending 2>/dev/null; then \
	        echo "own check $$key: OPEN, listed in signoff/pending"; \
	    else \
	        echo "own check $$key: FAIL"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: own-checks
own-checks:
	$(call own_checks,,$(OWN_CHECKS),$(RELEASE_CHECKS))

# The layout from its RTL to GDS, then its sign-off at both speed grades side by side on seven cores each:
# at 833 ps (signoff/iqt_1200.toml) with the own checks, which use the flow's constraints, and at 943 ps
# (signoff/iqt.toml). Every step of a half runs, so that one failure does not hide the next, and the
# half fails after the last. SIGNOFF_ARGS reaches both sign-offs.
SIGNOFF_STEPS_iqt_1200 := flow-signoff own-checks
SIGNOFF_STEPS_iqt := flow-signoff
.PHONY: signoff-iqt_1200 signoff-iqt
signoff-iqt_1200 signoff-iqt: signoff-%:
	@failed=""; \
	for step in $(SIGNOFF_STEPS_$*); do \
	    $(MAKE) $$step SIGNOFF_NAME=$* FLOW_THREADS=7 SIGNOFF_CORES=7 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-$*: failed:$$failed"; exit 1; fi; \
	echo "signoff-$*: passed"

# The routed picture is made before the halves start, since both sign-offs read it
signoff:
	$(MAKE) flow-gds flow-picture-routed FLOW_THREADS=8
	$(MAKE) -k -j2 signoff-iqt_1200 signoff-iqt
	@echo "signoff: passed at 833 ps (signoff/iqt_1200.toml) with the own checks, and at 943 ps (signoff/iqt.toml)"

clean:
	rm -rf build/*

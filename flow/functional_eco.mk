# Functional ECO on the routed database of the release: the RTL and test changes in eco/ as patches,
# applied to a copy of the tree, and a sign-off configuration of its own (signoff/iqt_NAME.toml with a
# [frozen] table against the release's final DEF)

ECO_NAME ?= mono_eco
ECO_DIR := build/$(ECO_NAME)
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(RTL_FILES) $(sort $(wildcard model/*.py model/*.rst)) tb/iqt_tb.sv $(wildcard tb/models/*.v) \
	$(shell find tests -type f | sort)
ECO_RTL_FILES := $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/iqt.synth.v
ECO_LAYOUT := $(ECO_DIR)/layout/iqt.$(ECO_NAME)
ECO_FINAL := $(ECO_DIR)/final/iqt.final
# The configuration names $(ECO_DIR)/design.json, the design description of the patched copy
ECO_CONFIG ?= signoff/iqt_$(ECO_NAME).toml
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_NAME)
BASE_CHECKSUM ?= runs/release-2.3.sha256

# Copy the release's design, RTL and model, apply the patches and write the cases.
# The design description of the ECO is the patched one, since a test patch may change the bench runs.
# The copy keeps the files' dates, so the design description is touched to mark the copy as made.
$(ECO_DIR)/tree.sha256: $(ECO_SOURCES) $(ECO_PATCHES) flow/functional_eco.mk FORCE
	@test -n "$(ECO_PATCHES)" || { echo "$(ECO_NAME): no patch in eco/"; exit 1; }
	$(record_inputs)

$(ECO_TREE)/design.json: $(ECO_DIR)/tree.sha256
	@echo "$(ECO_NAME): copy of the release with $(words $(ECO_PATCHES)) patches"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar -cf - design.json rtl model tb tests | tar -xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && python3 model/test_model.py > ../model.log 2>&1 || { tail -20 $(ECO_DIR)/model.log; exit 1; }
	cd $(ECO_TREE) && python3 model/gen_cases.py --out tests/cases > ../cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@tail -1 $(ECO_DIR)/cases.log
	python3 -c 'import json, sys; text = open(sys.argv[1]).read(); \
	    [text := text.replace(f"\"{folder}/", f"\"{sys.argv[2]}/{folder}/") for folder in ("rtl", "tests", "model")]; \
	    open(sys.argv[3], "w").write(text)' $(ECO_TREE)/design.json $(ECO_TREE) $(ECO_DIR)/design.json
	@touch $@

.PHONY: functional-eco-tree
functional-eco-tree: $(ECO_TREE)/design.json

# Synthesize the patched RTL as the release's RTL was synthesized
$(ECO_DIR)/synth/inputs.sha256: $(ECO_TREE)/design.json $(SDC_INPUTS) tools/synth.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(filter-out $(ECO_TREE)/design.json FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi

$(ECO_SYNTH): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_DIR)/synth/inputs.sha256
	@echo "$(ECO_NAME): synthesis of the patched RTL"
	@rm -rf $(@D)/stages
	$(call synthesize,$(@D),constraints/iqt_func.sdc,$(@D)/synth.log)
	@mv $(@D)/iqt.v $@
	@grep -E '^(cells|registers|area)' $(@D)/results.rpt

# Start only from the signed-off database: the rebuilt final DEF must equal the release's
$(ECO_DIR)/base.ok: $(FINAL).def $(BASE_CHECKSUM)
	@mkdir -p $(@D)
	sha256sum --check $(BASE_CHECKSUM)
	@touch $@

# Make the change of spare cells alone (spare), or of new cells placed near their loads (cells)
ECO_MODE ?= spare
ECO_PAIR ?= spare_decode_005_flop_0
ECO_LAYOUT_SCRIPT := $(if $(filter spare,$(ECO_MODE)),flow/spare_eco.tcl,flow/functional_eco.tcl)
ECO_SPARE_LISTS := $(ECO_DIR)/layout/iqt.spares_used.csv $(ECO_DIR)/layout/iqt.spares_new.csv
ifeq ($(ECO_MODE),spare)
ECO_DIFF_OPTIONS = --spares 'spare_*' --pair $(ECO_PAIR) --def $(FINAL).def \
	--lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' '$(FLOW_HOME)/platforms/asap7/lef/fake*.lef' \
	--used-csv $(ECO_DIR)/diff/iqt.spares_used.csv --new-csv $(ECO_DIR)/diff/iqt.spares_new.csv
ECO_SDC := constraints/iqt_func.sdc
ECO_LOG_LINES := '^spare_eco: ([0-9]|slow|fast|after)'
else
ECO_SDC := $(FLOW_SDC)
ECO_LOG_LINES := '^functional_eco: [0-9]'
endif

# Find the gates that differ from the release's routed netlist
LIBERTY_SLOW := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib
$(ECO_DIR)/diff/change.tcl: $(ECO_DIR)/base.ok $(ECO_SYNTH) flow/logic_diff.py
	@mkdir -p $(@D)
	python3 flow/logic_diff.py --old $(FINAL).v --new $(ECO_SYNTH) --liberty $(LIBERTY_SLOW) $(ECO_DIFF_OPTIONS) \
		--ignore 'scan_out*' --prefix $(ECO_NAME) --out $(@D)/change.json --tcl $@ > $(@D)/diff.log 2>&1 \
		|| { tail -20 $(@D)/diff.log; exit 1; }
	@grep -E 'differ|round|new cells|spare gates used' $(@D)/diff.log

# Bring the change into the routed database, route and time it
$(ECO_DIR)/layout/inputs.sha256: $(ECO_DIR)/diff/change.tcl $(ECO_LAYOUT_SCRIPT) $(TCL_INPUTS) $(SDC_INPUTS) $(CORNER_INPUTS) FORCE
	$(record_inputs)

$(ECO_LAYOUT).odb: $(ECO_DIR)/layout/inputs.sha256
	@echo "$(ECO_NAME): layout"
	@rm -f $(ECO_SPARE_LISTS)
	FLOW_IN=$(FINAL) FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(ECO_SDC) ECO_CHANGE=$(ECO_DIR)/diff/change.tcl \
	ECO_USED=$(ECO_DIR)/diff/iqt.spares_used.csv \
	$(call layout,$(ECO_LAYOUT_SCRIPT),$(ECO_DIR)/layout/layout.log)
	@grep -E $(ECO_LOG_LINES) $(ECO_DIR)/layout/layout.log
	$(if $(filter spare,$(ECO_MODE)),cp $(ECO_DIR)/diff/iqt.spares_used.csv $(ECO_DIR)/diff/iqt.spares_new.csv $(ECO_DIR)/layout/)

# Final database, netlist, parasitics and GDS of the ECO
$(ECO_DIR)/final/inputs.sha256: $(ECO_LAYOUT).odb flow/finish.tcl $(TCL_INPUTS) $(SDC_INPUTS) $(CORNER_INPUTS) FORCE
	$(record_inputs)

$(ECO_FINAL).odb: $(ECO_DIR)/final/inputs.sha256
	@echo "$(ECO_NAME): final"
	FLOW_IN=$(ECO_LAYOUT) FLOW_OUT=$(ECO_FINAL) FLOW_SDC=$(FLOW_SDC) \
	$(call layout,flow/finish.tcl,$(ECO_DIR)/final/final.log)

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	@echo "$(ECO_NAME): gds"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py $(ECO_FINAL).def $@ > $(ECO_DIR)/final/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }

.PHONY: functional-eco functional-eco-signoff functional-eco-function functional-eco-own-checks
functional-eco: $(ECO_FINAL).gds

# Sign-off of the ECO
functional-eco-signoff: $(ECO_SYNTH) $(ECO_FINAL).gds
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

# RTL checks of the patched copy: lock, design description and bench
functional-eco-function: $(ECO_TREE)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_NAME)_function

# Masks that the ECO changes: the release's and the ECO's GDS compared layer by layer, with shapes merged
ECO_MASKS := $(ECO_DIR)/final/iqt.changed_masks.csv
MASK_LAYERS_CHANGED := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
$(ECO_MASKS): $(FINAL).gds $(ECO_FINAL).gds scripts/compare_masks.py
	@echo "$(ECO_NAME): changed masks"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/compare_masks.py $(FINAL).gds $(ECO_FINAL).gds --out $@ \
		--threads $(FLOW_THREADS) > $(ECO_DIR)/final/changed_masks.log 2>&1 || { tail -20 $(ECO_DIR)/final/changed_masks.log; exit 1; }
	@tail -2 $(ECO_DIR)/final/changed_masks.log

# Hold the changed masks to signal wiring and its vias. M1 may change by the pads of new V1 vias only,
# which the list shows and this check does not tell apart from other M1 changes.
.PHONY: functional-eco-masks check-masks
functional-eco-masks: $(ECO_MASKS)
check-masks:
	@mkdir -p $(CHECK_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/compare_masks.py $(FINAL).gds $(ECO_FINAL).gds --out $(CHECK_DIR)/changed_masks.csv \
		--threads $(FLOW_THREADS) --allow $(MASK_LAYERS_CHANGED) > $(CHECK_DIR)/changed_masks.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/changed_masks.log; exit 1; }
	@tail -3 $(CHECK_DIR)/changed_masks.log

# Cycle identity of the case sets of check-cycles on the patched RTL, against the same reference (release 2.1's
# RTL). The bench runs are those of this checkout's design description, so the second mixed seed, which the
# patched description gives up for the 4:0:0 set, still runs on the patched RTL here. ECO_CYCLES_OPTIONS=--hashes
# compares with the reference's committed cycle counts and trace hashes alone, which check-cycles holds to its traces.
ECO_CYCLES_OPTIONS ?=
.PHONY: functional-eco-cycles
functional-eco-cycles: $(ECO_TREE)/design.json
	$(MAKE) check-cycles CYCLES_RTL=$(ECO_TREE) CHECK_DIR=$(ECO_DIR)/checks CYCLES_OPTIONS="$(ECO_CYCLES_OPTIONS)"

# Own checks on the ECO's layout, with the ECO netlist and the patched RTL held cycle by cycle to release 2.1's RTL,
# and the four-state check on the patched RTL and on the ECO netlist.
# The spare check reads the ECO's own layout with its lists of used spares and of cells left as new spares.
ECO_SPARES_USED := $(ECO_DIR)/layout/iqt.spares_used.csv
ECO_SPARES_NEW := $(ECO_DIR)/layout/iqt.spares_new.csv
ECO_CHECKS := CHECK_NETLIST=$(ECO_FINAL).v CHECK_DB=$(ECO_FINAL).odb CHECK_SPEF=$(ECO_FINAL).spef CHECK_DEF=$(ECO_FINAL).def \
	CHECK_DIR=$(ECO_DIR)/checks XCHECK_RTL=$(ECO_TREE) NETLIST=$(ECO_FINAL).v \
	SPARE_LAYOUT=$(ECO_FINAL).odb SPARE_USED=$(ECO_SPARES_USED) SPARE_NEW=$(ECO_SPARES_NEW)
ECO_OWN_CHECKS = $(OWN_CHECKS) rtl_cycles:functional-eco-cycles changed_masks:check-masks
functional-eco-own-checks:
	$(call own_checks,$(ECO_NAME)_,$(ECO_OWN_CHECKS),$(ECO_CHECKS))

# Floorplan picture of the ECO's final layout
.PHONY: functional-eco-picture
functional-eco-picture: $(ECO_DIR)/final/iqt.floorplan.png
$(ECO_DIR)/final/iqt.floorplan.png: $(ECO_FINAL).odb flow/floorplan_picture.py
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ PICTURE_PIXELS=900 QT_QPA_PLATFORM=offscreen \
	$(KLAYOUT) -z -nc -rx -r flow/floorplan_picture.py > $(ECO_DIR)/final/floorplan_picture.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/final/floorplan_picture.log; exit 1; }
	@tail -1 $(ECO_DIR)/final/floorplan_picture.log

# Release 2.1: the chroma request change as a functional ECO on release 2.0.1's routed database

ECO_DIR := build/chroma_eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_SOURCES := design.json $(RTL_FILES) $(sort $(wildcard model/*.py model/*.rst)) tb/iqt_tb.sv $(wildcard tb/models/*.v) \
	$(shell find tests -type f | sort)
ECO_RTL_FILES := $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/iqt.synth.v
ECO_LAYOUT := $(ECO_DIR)/layout/iqt.chroma_eco
ECO_FINAL := $(ECO_DIR)/final/iqt.final
ECO_CONFIG := signoff/iqt_chroma_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/chroma_eco
BASE_CHECKSUM := runs/release-2.0.1.sha256

# Copy release 2.0.1's design, RTL and model, apply the patches and write the cases of release 2.1.
# The copy keeps the files' dates, so the design description is touched to mark the copy as made.
$(ECO_DIR)/tree.sha256: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(record_inputs)

$(ECO_TREE)/design.json: $(ECO_DIR)/tree.sha256
	@echo "chroma_eco: copy of release 2.0.1 with $(words $(ECO_PATCHES)) patches"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar -cf - design.json rtl model tb tests | tar -xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && python3 model/test_model.py > ../model.log 2>&1 || { tail -20 $(ECO_DIR)/model.log; exit 1; }
	cd $(ECO_TREE) && python3 model/gen_cases.py --out tests/cases > ../cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@tail -1 $(ECO_DIR)/cases.log
	@touch $@

.PHONY: chroma-eco-tree
chroma-eco-tree: $(ECO_TREE)/design.json

# Synthesize the patched RTL as release 2.0.1's RTL was synthesized
$(ECO_DIR)/synth/inputs.sha256: $(ECO_TREE)/design.json $(SDC_INPUTS) tools/synth.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(filter-out $(ECO_TREE)/design.json FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi

$(ECO_SYNTH): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_DIR)/synth/inputs.sha256
	@echo "chroma_eco: synthesis of the patched RTL"
	@rm -rf $(@D)/stages
	$(call synthesize,$(@D),constraints/iqt_func.sdc,$(@D)/synth.log)
	@mv $(@D)/iqt.v $@
	@grep -E '^(cells|registers|area)' $(@D)/results.rpt

# Start only from the signed-off database: the rebuilt final DEF must equal release 2.0.1's
$(ECO_DIR)/base.ok: $(FINAL).def $(BASE_CHECKSUM)
	@mkdir -p $(@D)
	sha256sum --check $(BASE_CHECKSUM)
	@touch $@

# Find the gates that differ from release 2.0.1's routed netlist
LIBERTY_SLOW := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib
$(ECO_DIR)/diff/change.tcl: $(ECO_DIR)/base.ok $(ECO_SYNTH) flow/logic_diff.py
	@mkdir -p $(@D)
	python3 flow/logic_diff.py --old $(FINAL).v --new $(ECO_SYNTH) --liberty $(LIBERTY_SLOW) \
		--ignore 'scan_out*' --prefix chroma_eco --out $(@D)/change.json --tcl $@ > $(@D)/diff.log 2>&1 \
		|| { tail -20 $(@D)/diff.log; exit 1; }
	@grep -E 'differ|round|new cells' $(@D)/diff.log

# Bring the change into the routed database, place, route and time it
$(ECO_DIR)/layout/inputs.sha256: $(ECO_DIR)/diff/change.tcl flow/functional_eco.tcl $(TCL_INPUTS) $(SDC_INPUTS) $(CORNER_INPUTS) FORCE
	$(record_inputs)

$(ECO_LAYOUT).odb: $(ECO_DIR)/layout/inputs.sha256
	@echo "chroma_eco: layout"
	FLOW_IN=$(FINAL) FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(FLOW_SDC) ECO_CHANGE=$(ECO_DIR)/diff/change.tcl \
	$(call layout,flow/functional_eco.tcl,$(ECO_DIR)/layout/layout.log)
	@grep -E '^functional_eco: [0-9]' $(ECO_DIR)/layout/layout.log

# Final database, netlist, parasitics and GDS of release 2.1
$(ECO_DIR)/final/inputs.sha256: $(ECO_LAYOUT).odb flow/finish.tcl $(TCL_INPUTS) $(SDC_INPUTS) $(CORNER_INPUTS) FORCE
	$(record_inputs)

$(ECO_FINAL).odb: $(ECO_DIR)/final/inputs.sha256
	@echo "chroma_eco: final"
	FLOW_IN=$(ECO_LAYOUT) FLOW_OUT=$(ECO_FINAL) FLOW_SDC=$(FLOW_SDC) \
	$(call layout,flow/finish.tcl,$(ECO_DIR)/final/final.log)

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	@echo "chroma_eco: gds"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py $(ECO_FINAL).def $@ > $(ECO_DIR)/final/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }

.PHONY: chroma-eco chroma-eco-signoff chroma-eco-function
chroma-eco: $(ECO_FINAL).gds

# Sign-off of release 2.1
chroma-eco-signoff: $(ECO_SYNTH) $(ECO_FINAL).gds
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# RTL checks of release 2.1 for continuous integration: lock, design description and bench
chroma-eco-function: $(ECO_TREE)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/chroma_eco_function

# Floorplan picture of release 2.1's final layout
.PHONY: chroma-eco-picture
chroma-eco-picture: $(ECO_DIR)/final/iqt.floorplan.png
$(ECO_DIR)/final/iqt.floorplan.png: $(ECO_FINAL).odb flow/floorplan_picture.py
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ PICTURE_PIXELS=900 QT_QPA_PLATFORM=offscreen \
	$(KLAYOUT) -z -nc -rx -r flow/floorplan_picture.py > $(ECO_DIR)/final/floorplan_picture.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/final/floorplan_picture.log; exit 1; }
	@tail -1 $(ECO_DIR)/final/floorplan_picture.log

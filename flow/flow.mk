# Implementation flow, synthesis to GDS

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME FLOW_THREADS

# RTL from the design description, or every Verilog file while it is missing
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INPUTS := $(RTL_FILES) design.json
else
RTL_FILES := $(sort $(wildcard rtl/*.v))
RTL_INPUTS := $(RTL_FILES)
endif

FLOW_SDC := flow/iqt_flow.sdc
SDC_INPUTS := $(FLOW_SDC) constraints/iqt_func.sdc constraints/iqt_shift.sdc constraints/port_registers.tcl
TCL_INPUTS := flow/settings.tcl flow/libraries.tcl

SYNTH_NETLIST := $(FLOW_DIR)/synth/iqt.synth.v
PLACED := $(FLOW_DIR)/placed/iqt.placed

# Record the content of a stage's inputs, and renew the record only when it changes,
# so that a stage runs again only when what it reads is different
define record_inputs
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $(@D) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(FLOW_DIR)/synth/inputs.sha256: $(RTL_INPUTS) $(SDC_INPUTS) tools/synth.tcl flow/settings.tcl FORCE
	$(record_inputs)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha256
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	@rm -rf $(@D)/stages
	$(call synthesize,$(@D),constraints/iqt_func.sdc,$(@D)/synth.log)
	@mv $(@D)/iqt.v $@
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

# Layout stages, each from the checkpoint of the one before
# layout_stage NAME, SCRIPT, PREVIOUS CHECKPOINT (odb or netlist), OTHER INPUTS
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha256: $(3) flow/$(2).tcl $(TCL_INPUTS) $(SDC_INPUTS) $(4) FORCE
	$$(record_inputs)

$(FLOW_DIR)/$(1)/iqt.$(1).odb: $(FLOW_DIR)/$(1)/inputs.sha256
	@echo "flow: $(1)"
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_IN=$(basename $(3)) FLOW_OUT=$(FLOW_DIR)/$(1)/iqt.$(1) FLOW_SDC=$(FLOW_SDC) \
	$$(call layout,flow/$(2).tcl,$(FLOW_DIR)/$(1)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,power_grid,power_grid,$(FLOW_DIR)/floorplan/iqt.floorplan.odb,flow/sram_pin_access.tcl))
$(eval $(call layout_stage,scan_swap,scan_swap,$(FLOW_DIR)/power_grid/iqt.power_grid.odb))
$(eval $(call layout_stage,global_place,global_place,$(FLOW_DIR)/scan_swap/iqt.scan_swap.odb,flow/spare_islands.tcl scripts/retire_read_cycle.stages))
$(eval $(call layout_stage,spare_cells,spare_cells,$(FLOW_DIR)/global_place/iqt.global_place.odb,flow/spare_islands.tcl))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_DIR)/spare_cells/iqt.spare_cells.odb))
$(eval $(call layout_stage,placed,detail_place,$(FLOW_DIR)/scan_stitch/iqt.scan_stitch.odb))

# Clock tree, routing and the final layout, timed at the slow and fast corners
CORNER_INPUTS := flow/corners.tcl flow/clock_report.tcl
$(eval $(call layout_stage,cts,clock_tree,$(PLACED).odb,$(CORNER_INPUTS)))
$(eval $(call layout_stage,scan_order,scan_order,$(FLOW_DIR)/cts/iqt.cts.odb))
$(eval $(call layout_stage,post_cts,post_cts,$(FLOW_DIR)/scan_order/iqt.scan_order.odb,$(CORNER_INPUTS)))
$(eval $(call layout_stage,global_route,global_route,$(FLOW_DIR)/post_cts/iqt.post_cts.odb,$(CORNER_INPUTS)))
$(eval $(call layout_stage,routed,detail_route,$(FLOW_DIR)/global_route/iqt.global_route.odb,$(CORNER_INPUTS)))
$(eval $(call layout_stage,eco,eco,$(FLOW_DIR)/routed/iqt.routed.odb,$(CORNER_INPUTS)))
$(eval $(call layout_stage,final,finish,$(FLOW_DIR)/eco/iqt.eco.odb,$(CORNER_INPUTS)))

FINAL := $(FLOW_DIR)/final/iqt.final

# Merge the cell and macro layouts into the routed DEF
$(FINAL).gds: $(FINAL).odb flow/gds.py
	@echo "flow: gds"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py $(FINAL).def $@ > $(FLOW_DIR)/final/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/final/gds.log; exit 1; }

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-gds
flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_DIR)/power_grid/iqt.power_grid.odb
flow-place: $(PLACED).odb
flow-cts: $(FLOW_DIR)/post_cts/iqt.post_cts.odb
flow-route: $(FLOW_DIR)/routed/iqt.routed.odb
flow-final: $(FINAL).odb
flow-gds: $(FINAL).gds

# Placed design checks: constraints in both modes, supplies and macros
.PHONY: flow-check flow-check-floorplan
flow-check: $(PLACED).odb
	FLOW_IN=$(PLACED) FLOW_SDC=constraints/iqt_func.sdc FLOW_REPORT=$(FLOW_DIR)/placed/check_func.rpt \
	$(call layout,flow/check_placed.tcl,$(FLOW_DIR)/placed/check_func.log)
	@grep '^check:' $(FLOW_DIR)/placed/check_func.log
	FLOW_IN=$(PLACED) FLOW_SDC=constraints/iqt_shift.sdc FLOW_REPORT=$(FLOW_DIR)/placed/check_shift.rpt \
	$(call layout,flow/check_placed.tcl,$(FLOW_DIR)/placed/check_shift.log)
	@grep '^check:' $(FLOW_DIR)/placed/check_shift.log

# Floorplan, pin, keep-out, orientation, chain and layer targets
flow-check-floorplan: $(PLACED).odb
	CHECK_DEF=$(PLACED).def $(call view,scripts/check_floorplan.tcl,$(FLOW_DIR)/placed/check_floorplan.log)
	@grep -E '^(ok|FAIL|outline|check)' $(FLOW_DIR)/placed/check_floorplan.log

# Equivalence of the placed netlist with the RTL, scan held off
.PHONY: flow-equiv
flow-equiv: $(PLACED).odb
	$(call prove,$(PLACED).v,$(FLOW_DIR)/synth/stages,$(FLOW_DIR)/equiv,$(FLOW_DIR)/equiv.log)
	@tail -3 $(FLOW_DIR)/equiv.log

# Early sign-off of the placed design at both speed grades, 833 ps and 943 ps
.PHONY: flow-early
flow-early: $(PLACED).odb
	$(call signoff_early,signoff/iqt_1200.toml,$(PLACED).def)
	$(call signoff_early,signoff/iqt.toml,$(PLACED).def)

# Reports: cells per unit after synthesis, timing of the placed design in each mode
.PHONY: flow-report
flow-report: $(PLACED).odb
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_REPORT=$(FLOW_DIR)/synth/units.rpt \
	$(call layout,flow/report_units.tcl,$(FLOW_DIR)/synth/units.log)
	@cat $(FLOW_DIR)/synth/units.rpt
	FLOW_IN=$(PLACED) FLOW_SDC=constraints/iqt_func.sdc FLOW_REPORT=$(FLOW_DIR)/placed/timing_func.rpt \
	$(call layout,flow/report_timing.tcl,$(FLOW_DIR)/placed/timing_func.log)
	FLOW_IN=$(PLACED) FLOW_SDC=constraints/iqt_shift.sdc FLOW_REPORT=$(FLOW_DIR)/placed/timing_shift.rpt \
	$(call layout,flow/report_timing.tcl,$(FLOW_DIR)/placed/timing_shift.log)
	@head -5 $(FLOW_DIR)/placed/timing_func.rpt $(FLOW_DIR)/placed/timing_shift.rpt

# Pictures of the placed and the routed design
.PHONY: flow-picture flow-picture-routed
flow-picture: $(PLACED).png
$(PLACED).png: $(PLACED).odb flow/picture.tcl
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$@ PICTURE_PIXELS=600 PICTURE_DENSITY=1 \
	$(call view,flow/picture.tcl,$(FLOW_DIR)/placed/picture.log)

flow-picture-routed: $(FINAL).png
$(FINAL).png: $(FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_PIXELS=600 PICTURE_DENSITY=0 \
	$(call view,flow/picture.tcl,$(FLOW_DIR)/final/picture.log)

# Floorplan picture of the final layout: cells by unit, the macros and the notch
KLAYOUT ?= klayout
FLOORPLAN_PICTURE := $(FLOW_DIR)/final/iqt.floorplan.png

.PHONY: picture
picture: $(FLOORPLAN_PICTURE)
$(FLOORPLAN_PICTURE): $(FINAL).odb flow/floorplan_picture.py
	@echo "flow: floorplan picture"
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_PIXELS=900 QT_QPA_PLATFORM=offscreen \
	$(KLAYOUT) -z -nc -rx -r flow/floorplan_picture.py > $(FLOW_DIR)/final/floorplan_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/final/floorplan_picture.log; exit 1; }
	@tail -1 $(FLOW_DIR)/final/floorplan_picture.log

# Continuous integration: the flow through placement and its checks
.PHONY: flow-ci
flow-ci: flow-check flow-check-floorplan flow-equiv flow-early

# Sign-off of the final layout at one speed grade: SIGNOFF_NAME is iqt_1200 (833 ps, the flow's) or iqt (943 ps)
# The configuration names the files under build/flow. For another FLOW_DIR a copy of it under
# that folder names the files there.
SIGNOFF_NAME ?= iqt_1200
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?=
SIGNOFF_RUN_ARGS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_ARGS)
ifeq ($(FLOW_DIR),build/flow)
FLOW_SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
else
FLOW_SIGNOFF_CONFIG = $(FLOW_DIR)/$(SIGNOFF_NAME).toml
endif

$(FLOW_DIR)/%.toml: signoff/%.toml
	sed 's|"build/flow/|"$(FLOW_DIR)/|' $< > $@

.PHONY: flow-signoff
flow-signoff: $(SYNTH_NETLIST) $(FINAL).gds $(FINAL).png $(FLOW_SIGNOFF_CONFIG)
	$(SIGNOFF) run $(FLOW_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS)

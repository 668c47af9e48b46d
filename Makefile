SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD_DIR ?= build/cfeb
THREADS ?= 4
CORE_PERIOD = 12.475
SPARE_GRID ?=
PLACE_DENSITY ?=
SIGNOFF_OPTIONS ?=
export BUILD_DIR THREADS CORE_PERIOD SPARE_GRID PLACE_DENSITY SIGNOFF_OPTIONS

include tools/tools.mk
-include tb/tb.mk
-include tools/sim.mk
-include model/model.mk

.DEFAULT_GOAL := synth

# INPUTS
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = constraints/cfeb_func.sdc constraints/cfeb_shift.sdc constraints/cfeb_interfaces.sdc
MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEW_FILES = $(foreach macro,$(MACROS),$(BUILD_DIR)/views/$(macro).lef $(BUILD_DIR)/views/$(macro)_TT_1p8V_25C.lib)
FLOW_COMMON = flow/settings.tcl $(SDC_FILES) $(VIEW_FILES)
NETLIST = $(BUILD_DIR)/synth/cfeb.v
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs

INPUTS_views = scripts/sram_views.tcl
INPUTS_synth = design.json $(DESIGN_FILES) tools/synth.tcl $(SDC_FILES) $(VIEW_FILES)
INPUTS_floorplan = $(NETLIST) signoff/cfeb.limits.toml flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON)
INPUTS_place = $(BUILD_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
INPUTS_cts = $(BUILD_DIR)/2_place.odb flow/cts.tcl $(FLOW_COMMON)
SETTINGS_place = $(if $(SPARE_GRID),SPARE_GRID=$(SPARE_GRID)) $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY))
INPUTS_groute = $(BUILD_DIR)/3_cts.odb flow/groute.tcl tools/route_messages.tcl $(FLOW_COMMON)
INPUTS_route = $(BUILD_DIR)/4_groute.odb flow/route.tcl $(FLOW_COMMON)
INPUTS_trim = $(BUILD_DIR)/5_route.odb flow/trim.tcl scripts/extract_layout.tcl $(FLOW_COMMON)
INPUTS_final = $(BUILD_DIR)/5_trim.odb flow/final.tcl $(FLOW_COMMON)
INPUTS_gds = $(BUILD_DIR)/6_final.def scripts/gds_merge.py $(VIEW_FILES)

# CONTENT STAMPS
# A stage is redone when the digest of its inputs changes, not when a date does.
# The stamp is rewritten only when the digest differs, so an input that is built
# again with the same content leaves the later stages alone.
$(STAMPS)/%.sum: FORCE $$(INPUTS_$$*)
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@$(if $(SETTINGS_$*),echo '$(SETTINGS_$*)' >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# VIEWS
$(VIEW_FILES) &: $(STAMPS)/views.sum
	tclsh scripts/sram_views.tcl $(BUILD_DIR)/views

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	rm -rf $(BUILD_DIR)/synth
	$(SYNTHESIZE) netlist $(BUILD_DIR)/synth $(BUILD_DIR)/views constraints/cfeb_func.sdc $(DESIGN_FILES) 2>&1 | tee $(LOGS)/synth.log
	$(SYNTHESIZE) units $(BUILD_DIR)/synth $(BUILD_DIR)/views constraints/cfeb_func.sdc $(DESIGN_FILES) > $(LOGS)/synth_units.log 2>&1
	@cat $(BUILD_DIR)/synth/units.rpt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, so any
# stage can be restarted alone.
define layout_stage
$(BUILD_DIR)/$(2).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	rm -f $(BUILD_DIR)/$(2).odb
	$(PLACE_AND_ROUTE) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
endef

$(eval $(call layout_stage,floorplan,1_floorplan))
$(eval $(call layout_stage,place,2_place))
$(eval $(call layout_stage,cts,3_cts))
$(eval $(call layout_stage,groute,4_groute))
$(eval $(call layout_stage,route,5_route))
$(eval $(call layout_stage,trim,5_trim))
$(eval $(call layout_stage,final,6_final))

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final_ss_100C_1v60.spef: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/cfeb.gds: $(STAMPS)/gds.sum
	python3 scripts/gds_merge.py $(BUILD_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/gds.log

.PHONY: views synth floorplan place cts groute route trim final gds
views: $(VIEW_FILES)
synth: $(NETLIST)
floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
cts: $(BUILD_DIR)/3_cts.odb
groute: $(BUILD_DIR)/4_groute.odb
route: $(BUILD_DIR)/5_route.odb
trim: $(BUILD_DIR)/5_trim.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/cfeb.gds

# EQUIVALENCE
# A stage's netlist is proved equal to the RTL. Without a stage named, the
# latest netlist that exists is taken.
LAST_STAGE = $(lastword synth $(basename $(notdir $(wildcard $(BUILD_DIR)/2_place.v $(BUILD_DIR)/6_final.v))))

$(BUILD_DIR)/2_place.v $(BUILD_DIR)/2_place.def: $(BUILD_DIR)/2_place.odb

.PHONY: equiv
equiv: equiv-$$(LAST_STAGE)

equiv-%: $(BUILD_DIR)/%.v
	$(EQUIVALENCE) $< $(BUILD_DIR)/equiv/$* $(BUILD_DIR)/views $(BUILD_DIR)/synth/stages $(DESIGN_FILES) 2>&1 | tee $(LOGS)/equiv_$*.log

equiv-synth: $(NETLIST)
	$(EQUIVALENCE) $< $(BUILD_DIR)/equiv/synth $(BUILD_DIR)/views $(BUILD_DIR)/synth/stages $(DESIGN_FILES) 2>&1 | tee $(LOGS)/equiv_synth.log

# CHECKS
.PHONY: early place-check floorplan-check
early: $(BUILD_DIR)/2_place.odb
	signoff run signoff/cfeb.toml --early $(BUILD_DIR)/2_place.def

# Fails on an unconstrained endpoint, a macro off its legal place or a supply
# pin left unconnected in the placed design.
place-check: $(BUILD_DIR)/2_place.odb
	for mode in func shift; do \
	  SDC=constraints/cfeb_$$mode.sdc DATABASE=$(BUILD_DIR)/2_place.odb $(PLACE_AND_ROUTE) scripts/place_check.tcl \
	    2>&1 | tee $(LOGS)/place_check_$$mode.log || exit 1; \
	done

FLOORPLAN_CHECK = $(firstword $(wildcard scripts/floorplan_check.*))

floorplan-check: $(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/2_place.odb
	test -n "$(FLOORPLAN_CHECK)"
	status=0; \
	CHECK_STAGE=floorplan $(PLACE_AND_ROUTE) $(FLOORPLAN_CHECK) 2>&1 | tee $(LOGS)/floorplan_check_outline.log || status=1; \
	CHECK_STAGE=place $(PLACE_AND_ROUTE) $(FLOORPLAN_CHECK) 2>&1 | tee $(LOGS)/floorplan_check.log || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	signoff run signoff/cfeb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) place-check
	$(MAKE) equiv-2_place
	$(MAKE) early
	$(MAKE) floorplan-check

# SIGN-OFF
# Own checks that the sign-off command does not make are added to OWN_CHECKS by
# the makefiles included above.
.PHONY: signoff
# Every part runs even when an earlier one fails, and the target fails if any
# did. Both ECO revisions follow the base, since they start from its database,
# and the base must be the released one that the record names.
signoff: gds
	status=0; \
	signoff run signoff/cfeb.toml $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) floorplan-check base-record-check $(OWN_CHECKS) || status=1; \
	$(MAKE) eco-equiv eco-signoff || status=1; \
	$(MAKE) metal-equiv metal-cone metal-signoff supply-wires-check mask-list || status=1; \
	exit $$status

# OWN CHECKS ON THE FINAL LAYOUT
# Insertion delay, skew and clock slew at every corner and mode, a scan shift
# through every chain of the placed and final netlists, and the four-state run.
.PHONY: clock-check scan-check-place scan-check-final picture-final
clock-check: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOGS)
	openroad -no_init -threads $(THREADS) -exit scripts/clock_check.tcl 2>&1 | tee $(LOGS)/clock_check.log

scan-check-place: $(BUILD_DIR)/2_place.v
	python3 scripts/scan_shift_sim.py $(BUILD_DIR)/2_place.v 2>&1 | tee $(LOGS)/scan_place.log

scan-check-final: $(BUILD_DIR)/6_final.v
	python3 scripts/scan_shift_sim.py $(BUILD_DIR)/6_final.v 2>&1 | tee $(LOGS)/scan_final.log

picture-final: $(BUILD_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_final_picture.tcl > $(LOGS)/picture_final.log 2>&1
	convert doc/images/cfeb_layout.png -colors 8 doc/images/cfeb_layout.png

# The feed points of both sign-off configurations must be the ones that the
# grid stage writes, so that a stale list never feeds the IR analysis.
.PHONY: power-sources-check
power-sources-check: $(BUILD_DIR)/1_floorplan.odb
	python3 scripts/power_sources_check.py $(BUILD_DIR) 2>&1 | tee $(LOGS)/power_sources_check.log

OWN_CHECKS += clock-check scan-check-place scan-check-final sim-fourstate power-sources-check

-include tests/gating.mk

# HAND-OFF AND ECO
-include flow/handoff.mk
-include eco/eco.mk
-include eco/metal.mk
-include flow/release.mk

.PHONY: tool-versions clean
tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)

# PICTURES
# The committed pictures are reduced to a few colours to keep them small.
.PHONY: picture-placed
picture-placed: $(BUILD_DIR)/2_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture_placed.log 2>&1
	convert doc/images/cfeb_placed.png -colors 8 doc/images/cfeb_placed.png

.PHONY: picture-spares
picture-spares: $(BUILD_DIR)/2_place.odb
	python3 scripts/spare_picture.py $(BUILD_DIR)/2_place.def $(BUILD_DIR)/views doc/images/cfeb_spares.png

.PHONY: picture-tree
picture-tree: $(BUILD_DIR)/3_cts.odb
	python3 scripts/clock_tree_picture.py $(BUILD_DIR)/3_cts.def $(BUILD_DIR)/views doc/images/cfeb_clock_tree.png

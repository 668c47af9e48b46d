# METAL-ONLY ECO REVISION
# The same clamp made by rewiring the base revision's spare cells, so that only
# metal and via masks change. It shares the patches, the patched synthesis and
# the cone analysis with the all-layer revision.
METAL_DIR ?= build/cfeb_metal
METAL_LOGS = $(METAL_DIR)/logs
export METAL_DIR

INPUTS_metal = $(BUILD_DIR)/6_final.odb flow/eco_metal.tcl flow/eco_clamp.tcl $(FLOW_COMMON)
INPUTS_metal_gds = $(METAL_DIR)/6_final.def scripts/gds_merge.py $(VIEW_FILES)

# LAYOUT
$(METAL_DIR)/6_final.odb: $(STAMPS)/metal.sum
	@mkdir -p $(METAL_LOGS)
	rm -f $@
	$(PLACE_AND_ROUTE) flow/eco_metal.tcl 2>&1 | tee $(METAL_LOGS)/metal.log

$(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v: $(METAL_DIR)/6_final.odb

$(METAL_DIR)/cfeb.gds: $(STAMPS)/metal_gds.sum
	python3 scripts/gds_merge.py $(METAL_DIR)/6_final.def $@ 2>&1 | tee $(METAL_LOGS)/gds.log

.PHONY: metal metal-cone metal-equiv metal-signoff
metal: $(METAL_DIR)/6_final.odb $(METAL_DIR)/cfeb.gds

# CONE CHECK
# The base and metal-only layouts must differ only at the data inputs of the
# window start register. Used spares and cut outputs show nowhere else.
metal-cone: $(BUILD_DIR)/6_final.v $(METAL_DIR)/6_final.v
	@mkdir -p $(METAL_LOGS)
	$(ECO_COMPARE) $(BUILD_DIR)/6_final.v $(METAL_DIR)/6_final.v $(METAL_DIR)/cone $(BUILD_DIR)/views $(ECO_REGISTER) 2>&1 | tee $(METAL_LOGS)/cone.log

# EQUIVALENCE
# The patched synthesis against the patched RTL, then the metal-only layout
# register by register against the patched synthesis, for the same reason as
# the all-layer revision's.
metal-equiv: $(METAL_DIR)/6_final.v $(ECO_NETLIST)
	@mkdir -p $(METAL_LOGS)
	$(EQUIVALENCE) $(ECO_NETLIST) $(METAL_DIR)/equiv $(BUILD_DIR)/views $(ECO_DIR)/synth/stages $(ECO_DESIGN_FILES) 2>&1 | tee $(METAL_LOGS)/equiv.log
	$(ECO_COMPARE) $(ECO_NETLIST) $(METAL_DIR)/6_final.v $(METAL_DIR)/paired $(BUILD_DIR)/views 2>&1 | tee $(METAL_LOGS)/equiv_paired.log

# SIGN-OFF
# The configuration's folders follow make's, so that a revision built
# elsewhere is judged against its own base. Its bench and gate-level runs take
# the patched bench through designs/cfeb_eco.json.
metal-signoff: metal $(ECO_NETLIST)
	signoff run signoff/cfeb_metal.toml -D base=$(BUILD_DIR) -D eco=$(ECO_DIR) -D metal=$(METAL_DIR) $(SIGNOFF_OPTIONS)

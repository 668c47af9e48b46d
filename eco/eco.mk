# ECO REVISION
# The edge-window clamp is applied as patches to a copy of the frozen RTL and
# bench, and as a script to the base routed database.
-include tools/eco.mk

ECO_DIR ?= build/cfeb_eco
ECO_SRC = $(ECO_DIR)/src
ECO_LOGS = $(ECO_DIR)/logs
ECO_PATCHES = eco/edge_window_clamp.patch $(wildcard eco/edge_window_clamp_bench.patch)
ECO_BENCH_FILES = model/cfeb_model.sv tb/cfeb_tb.sv $(wildcard tb/models/*.v)
ECO_DESIGN_FILES = $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))
ECO_NETLIST = $(ECO_DIR)/synth/cfeb.v
ECO_REGISTER = u_capture.u_copy.window_start
export ECO_DIR

INPUTS_eco_rtl = $(DESIGN_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES)
INPUTS_eco_synth = $(ECO_DESIGN_FILES) tools/synth.tcl $(SDC_FILES) $(VIEW_FILES)
INPUTS_eco = $(BUILD_DIR)/6_final.odb flow/eco.tcl flow/eco_clamp.tcl $(FLOW_COMMON)
INPUTS_eco_gds = $(ECO_DIR)/6_final.def scripts/gds_merge.py $(VIEW_FILES)

# PATCHED SOURCES
$(ECO_DESIGN_FILES) &: $(STAMPS)/eco_rtl.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(DESIGN_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# SYNTHESIS
$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_DIR)/synth
	$(SYNTHESIZE) netlist $(ECO_DIR)/synth $(BUILD_DIR)/views constraints/cfeb_func.sdc $(ECO_DESIGN_FILES) 2>&1 | tee $(ECO_LOGS)/synth.log

# LAYOUT
$(ECO_DIR)/6_final.odb: $(STAMPS)/eco.sum
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	$(PLACE_AND_ROUTE) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/cfeb.gds: $(STAMPS)/eco_gds.sum
	python3 scripts/gds_merge.py $(ECO_DIR)/6_final.def $@ 2>&1 | tee $(ECO_LOGS)/gds.log

.PHONY: eco-rtl eco-synth eco-cone eco eco-equiv eco-signoff
eco-rtl: $(ECO_DESIGN_FILES)
eco-synth: $(ECO_NETLIST)
eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/cfeb.gds

# CONE CHECK
# The base and patched netlists must differ only at the data inputs of the
# window start register.
eco-cone: $(NETLIST) $(ECO_NETLIST)
	@mkdir -p $(ECO_LOGS)
	$(ECO_COMPARE) $(NETLIST) $(ECO_NETLIST) $(ECO_DIR)/cone $(BUILD_DIR)/views $(ECO_REGISTER) 2>&1 | tee $(ECO_LOGS)/cone.log

# EQUIVALENCE
# The patched synthesis against the patched RTL, then the ECO layout register
# by register against the patched synthesis. Against the RTL directly the
# layout's 515 gate cells of the designed tree, tied on or copied, have no
# partner and the checker gave no answer in any of four settings (Runs, r23).
eco-equiv: $(ECO_DIR)/6_final.v $(ECO_NETLIST) $(NETLIST)
	@mkdir -p $(ECO_LOGS)
	$(EQUIVALENCE) $(ECO_NETLIST) $(ECO_DIR)/equiv $(BUILD_DIR)/views $(ECO_DIR)/synth/stages $(ECO_DESIGN_FILES) 2>&1 | tee $(ECO_LOGS)/equiv.log
	$(ECO_COMPARE) $(ECO_NETLIST) $(ECO_DIR)/6_final.v $(ECO_DIR)/paired $(BUILD_DIR)/views 2>&1 | tee $(ECO_LOGS)/equiv_paired.log

# SIGN-OFF
eco-signoff: eco $(ECO_NETLIST)
	signoff run signoff/cfeb_eco.toml $(SIGNOFF_OPTIONS)

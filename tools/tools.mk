# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's command line and scripts.
PLACE_AND_ROUTE = laypnr -no_init -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
EQUIVALENCE = tclsh tools/equiv.tcl
EQUIVALENCE_WALL ?= 1500
export EQUIVALENCE_WALL

# MUTANT PROOFS
-include tools/mutants.mk

# GATING PROOFS
-include tools/gating.mk

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version

# PROGRAMS THAT THE BUILD NEEDS
TOOL_PROGRAMS = gatesyn laypnr eqcheck poppy

.PHONY: tool-check
tool-check:
	@for program in $(TOOL_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done

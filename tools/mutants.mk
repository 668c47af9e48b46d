# MUTANT PROOFS
# Survivors of the sign-off mutant check that the equivalence checker proves
# equal to the frozen design, each run beside a control that must fail.
MUTANT_EQUIVALENCE = tclsh tools/mutant_equiv.tcl
MUTANT_PROOFS ?= scan_port_10 scan_port_10_control queue_manager_267 queue_manager_267_control
MUTANT_WALL ?= 300
export MUTANT_WALL

.PHONY: mutant-equiv
mutant-equiv: $$(VIEW_FILES)
	@mkdir -p $(LOGS)
	$(MUTANT_EQUIVALENCE) $(BUILD_DIR)/mutants $(BUILD_DIR)/views $(MUTANT_PROOFS) 2>&1 | tee $(LOGS)/mutant_equiv.log

OWN_CHECKS += mutant-equiv

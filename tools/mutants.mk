# MUTANT PROOFS
# Survivors of the sign-off mutant check that are proved
# equal to the frozen design, each run beside a control that must fail.
MUTANT_EQUIVALENCE = tclsh tools/mutant_equiv.tcl
MUTANT_PROOFS ?= scan_port_10 scan_port_10_control scan_port_10_eco scan_port_10_eco_control \
  queue_manager_267 queue_manager_267_control \
  queue_manager_216_induction queue_manager_216_every_slot queue_manager_216_control \
  window_start_range window_start_range_control slot_start_range event_start_range \
  strip_banks_110_induction strip_banks_110_control \
  readout_formatter_218_induction readout_formatter_218_control \
  charge_history_31_induction charge_history_31_control \
  trigger_unit_104 trigger_unit_104_control \
  pretrigger_66_induction pretrigger_66_control
MUTANT_WALL ?= 300
export MUTANT_WALL

.PHONY: mutant-equiv
mutant-equiv: $$(VIEW_FILES)
	@mkdir -p $(LOGS)
	$(MUTANT_EQUIVALENCE) $(BUILD_DIR)/mutants $(BUILD_DIR)/views $(MUTANT_PROOFS) 2>&1 | tee $(LOGS)/mutant_equiv.log

OWN_CHECKS += mutant-equiv

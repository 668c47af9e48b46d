# GATING CONTROLS
# Each assertion kind of the clock gates must fail a bench run once an enable
# is moved by a cycle, while the unpatched design passes the same run.
.PHONY: gating-controls
gating-controls:
	@mkdir -p build/gating
	python3 -u scripts/gating_controls.py build/gating/controls --threads 4 2>&1 | tee build/gating/controls.log

# GATING PROOFS
# Every unit that the gates changed is proved equal at its ports to its release
# 1.3 copy, each proof beside a control that must be found different. The
# copies are regenerated first, with the patches in their folder applied, and
# must match the committed ones.
# The memory wrappers see their macros as free read words, equal in both
# versions for equal addresses.
# The trigger unit is proved split at its stage registers. The hit finder,
# pattern finder and pretrigger each see the trigger unit's stage enables and
# free data inputs that hold their value unless their stage loaded at the last
# edge, or in a reset. Each of these holds is proved as a claim on the unit
# that drives the input: sample data on the packer, pedestals and thresholds on
# the banks, half-strips and strip charges on the hit finder, key qualities on
# the pattern finder. The enable chain and the connections of the three units
# are copies, which must be lines of the trigger unit. The pretrigger's held
# registers, which no reset sets, start equal in both versions.
# The trigger side joined (packer and trigger unit of each version) stays
# unproved and out of the list. With the claims of trigger_side.helpers.sv
# (register pairs from the reset depth of their stage, stage enables, the gate
# checks of the RTL on the present state) the induction passes its base case
# and gives no answer in the step within 600 s, at depth 1 and at depth 2.
# The counterexamples before the last claims each named a missing pair or a
# wrong stage depth. Its control is found different at tp_valid in frame 26.
# Both run with GATING_INDUCTION="trigger_side trigger_side_control".
GATING_INDUCTION ?= input_packer input_packer_control sram_256x32 sram_256x32_control \
                    sram_512x32 sram_512x32_control \
                    sample_hold sample_hold_control bank_hold bank_hold_control \
                    hit_finder hit_finder_control \
                    stage_output_hold stage_output_hold_sum_control stage_output_hold_strip_control \
                    pattern_finder pattern_finder_control key_quality_hold key_quality_hold_control \
                    pretrigger pretrigger_control

.PHONY: gating-proofs
gating-proofs:
	@mkdir -p build/gating
	status=0; \
	python3 scripts/gating_release.py build/gating/release_1_3 --check tests/cases/gating/release_1_3 || status=1; \
	$(GATING_EQUIVALENCE) build/gating/proofs $(BUILD_DIR)/views $(GATING_EQUIVALENCE_PROOFS) 2>&1 \
	  | tee build/gating/proofs.log || status=1; \
	python3 -u scripts/gating_induction.py build/gating/induction $(GATING_INDUCTION) 2>&1 \
	  | tee build/gating/induction.log || status=1; \
	exit $$status

OWN_CHECKS += gating-controls gating-proofs

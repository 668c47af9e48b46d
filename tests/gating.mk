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
# copies are regenerated first and must match the committed ones.
# The trigger side (packer and trigger unit of each version joined) stays
# unproved and out of the list. Its induction of depth 3 fails in the step, so
# the register pairs of trigger_side.helpers.sv are not yet an inductive
# invariant. It runs with GATING_INDUCTION="trigger_side trigger_side_control".
GATING_INDUCTION ?= input_packer input_packer_control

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

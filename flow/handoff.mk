# HAND-OFF
# Every revision is handed over from its final database, each into a
# handoff folder beside them. SPEF comes first, because the constraints look up
# their reference registers with it, and the timing models read both.
ECO_DIR ?= build/cfeb_eco
METAL_DIR ?= build/cfeb_metal
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_INPUTS = flow/handoff.tcl tools/timing_model.tcl scripts/handoff_sdc.tcl flow/settings.tcl $(wildcard constraints/*.sdc)

define handoff_views
	rm -rf $(1)/handoff
	mkdir -p $(1)/handoff $(1)/logs
	cp $(1)/cfeb.gds $(1)/handoff/cfeb.gds
	HANDOFF_DATABASE=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff \
	  $(PLACE_AND_ROUTE) flow/handoff.tcl 2>&1 | tee $(1)/logs/handoff_views.log
	HANDOFF_DATABASE=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff \
	  $(PLACE_AND_ROUTE) scripts/handoff_sdc.tcl 2>&1 | tee $(1)/logs/handoff_sdc.log
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DATABASE=$(1)/6_final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(PLACE_AND_ROUTE) flow/handoff.tcl 2>&1 | tee $(1)/logs/handoff_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	cd $(1)/handoff && sha256sum * > cfeb.sha256
	ls -l $(1)/handoff
endef

.PHONY: handoff handoff-eco handoff-metal handoff-check handoff-check-eco handoff-check-metal
handoff: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/cfeb.gds $(HANDOFF_INPUTS)
	$(call handoff_views,$(BUILD_DIR))

handoff-eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/cfeb.gds $(HANDOFF_INPUTS)
	$(call handoff_views,$(ECO_DIR))

handoff-metal: $(METAL_DIR)/6_final.odb $(METAL_DIR)/cfeb.gds $(HANDOFF_INPUTS)
	$(call handoff_views,$(METAL_DIR))

# READ-BACK CHECK
# The views are read back against the final layout and timed again, one
# corner and mode a session. The check reads what is in the folder and builds
# nothing, so a missing view fails it.
define handoff_check
	mkdir -p $(1)/logs
	HANDOFF_DIR=$(1)/handoff HANDOFF_LAYOUT=$(1) \
	  openroad -no_init -exit scripts/handoff_check.tcl 2>&1 | tee $(1)/logs/handoff_check.log
endef

handoff-check:
	$(call handoff_check,$(BUILD_DIR))

handoff-check-eco:
	$(call handoff_check,$(ECO_DIR))

handoff-check-metal:
	$(call handoff_check,$(METAL_DIR))

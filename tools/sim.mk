# Four-state and random-start runs of the testbench in Poppy, included from the top Makefile.

POPPY         ?= poppy
POPPY_THREADS ?= 3
SIM_BUILD     ?= build/tb
SIM_PERIOD    ?= 12.475
SIM_SEEDS     ?= 1 2 3
SIM_FILES      = model/cfeb_model.sv tb/cfeb_tb.sv $(wildcard tb/models/*.v) $(wildcard rtl/*.sv)
SIM_RESET_RUNS = reset_core reset_reg reset_both

# A run passes when Poppy exits 0 and the bench's last verdict is BENCH PASS.
define poppy_run
$(POPPY) sim --threads $(POPPY_THREADS) --top cfeb_tb $(1) $(SIM_FILES) +test=$(2) +period_ns=$(SIM_PERIOD) \
  > $(SIM_BUILD)/$(3).log 2>&1 \
  && grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$(3).log | tail -n 1 | grep -q 'BENCH PASS'
endef

.PHONY: sim-fourstate sim-random

sim-fourstate:
	mkdir -p $(SIM_BUILD)
	$(call poppy_run,,after_reset,fourstate_after_reset)
	@echo "four-state after_reset: BENCH PASS"

sim-random:
	mkdir -p $(SIM_BUILD)
	@failed=0; \
	for seed in $(SIM_SEEDS); do \
	  for run in $(SIM_RESET_RUNS); do \
	    if $(call poppy_run,--two-state=random:$$seed --two-state-module cfeb,$$run,random_$${run}_$$seed); then \
	      echo "random start $$seed $$run: BENCH PASS"; \
	    else \
	      echo "random start $$seed $$run: FAIL, see $(SIM_BUILD)/random_$${run}_$$seed.log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

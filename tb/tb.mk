# Testbench build and runs, included from the top Makefile.

TB_BUILD   ?= build/tb
TB_THREADS ?= 3
TB_PERIOD  ?= 12.475
TB_OPT     ?=

TB_RTL    = $(wildcard rtl/*.sv)
TB_MODELS = $(wildcard tb/models/*.v)
TB_FILES  = model/cfeb_model.sv tb/cfeb_tb.sv $(TB_MODELS) $(TB_RTL)

# A run may hold several tests, separated by commas, because the sign-off bench takes at most twelve runs.
TB_RUNS = workload reset_core reset_reg reset_both peak,pedestal_space pedestal,below_pedestal,pedestal_write \
  busy,queue_full,drop_saturation edge,edge_window after_reset,reset_capture,reset_readout backpressure \
  l1a,frame,slot_wrap,window_slots registers

TB_BINARY = $(TB_BUILD)/obj/Vcfeb_tb

.PHONY: sim sim-build

sim-build: $(TB_BINARY)

$(TB_BINARY): $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module cfeb_tb -Mdir $(TB_BUILD)/obj $(TB_OPT) $(TB_FILES)

# Every run is executed even after a failure, and the target fails if any run did.
sim: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$run.log | tail -n 1); \
	  printf '%-40s %-12s %6.2f s\n' $$run "$$result" $$(echo "$$end - $$start" | bc); \
	  grep '^FIGURE' $(TB_BUILD)/$$run.log | sed 's/^/  /'; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q '%Error\|BENCH FAIL' $(TB_BUILD)/$$run.log; then failed=1; fi; \
	done; \
	exit $$failed

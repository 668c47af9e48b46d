# RELEASED BASE
# The metal-only revision must start from the base whose masks are made, so the
# base's commit and the digests of its cells, places, fill and GDS layers below
# mcon are kept in eco/. A rebuilt base that differs from them fails.
BASE_RECORD = eco/base_record.txt
METAL_DIR ?= build/cfeb_metal

.PHONY: base-record base-record-check supply-wires-check mask-list

# The record names HEAD, so it is written only from a tree without local
# changes to tracked files.
base-record: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/cfeb.gds
	@mkdir -p $(LOGS)
	@git diff --quiet HEAD || { echo "tracked files differ from HEAD, commit them first"; exit 1; }
	python3 scripts/base_layers.py record --def $(BUILD_DIR)/6_final.def --gds $(BUILD_DIR)/cfeb.gds \
	  --record $(BASE_RECORD) --commit $$(git rev-parse HEAD) 2>&1 | tee $(LOGS)/base_record.log

base-record-check: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/cfeb.gds
	@mkdir -p $(LOGS)
	python3 scripts/base_layers.py check --def $(BUILD_DIR)/6_final.def --gds $(BUILD_DIR)/cfeb.gds \
	  --record $(BASE_RECORD) 2>&1 | tee $(LOGS)/base_record_check.log

# METAL-ONLY CHANGE
# The grid's rails and straps share met1 and met4 with signals, so the supply
# nets' special wires are compared on their own. The mask list fails when a
# layer below mcon differs.
supply-wires-check: $(BUILD_DIR)/6_final.def $(METAL_DIR)/6_final.def
	@mkdir -p $(METAL_DIR)/logs
	python3 scripts/supply_wires_check.py $(BUILD_DIR)/6_final.def $(METAL_DIR)/6_final.def \
	  2>&1 | tee $(METAL_DIR)/logs/supply_wires_check.log

# MASK_REVISION names another revision's folder for a comparison of its own.
# It is not METAL_DIR, which would point the metal-only stage at that folder.
MASK_REVISION ?= $(METAL_DIR)

mask-list: $(BUILD_DIR)/cfeb.gds $(MASK_REVISION)/cfeb.gds
	@mkdir -p $(MASK_REVISION)/logs $(MASK_REVISION)/reports
	python3 scripts/mask_list.py $(BUILD_DIR)/cfeb.gds $(MASK_REVISION)/cfeb.gds \
	  --rst $(MASK_REVISION)/reports/mask_list.rst 2>&1 | tee $(MASK_REVISION)/logs/mask_list.log

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD_DIR ?= build/flow

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	NUM_CORES=$(NUM_CORES)

RESULTS = $(BUILD_DIR)/results/ihp-sg13g2/enshi_lfm/base

.PHONY: synth floorplan place cts route finish
synth floorplan place cts route finish:
	$(ORFS) $@

# rerun one stage from the results of the stage before it
.PHONY: redo-synth redo-floorplan redo-place redo-cts
redo-synth redo-floorplan redo-place redo-cts:
	$(ORFS) clean_$(@:redo-%=%)
	$(ORFS) $(@:redo-%=%)

.PHONY: check-floorplan
check-floorplan: place
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(RESULTS)/3_place.odb flow/config.mk

.PHONY: early
early: place
	signoff run signoff/enshi_lfm.toml --early $(RESULTS)/3_place.odb

.PHONY: clean
clean:
	$(ORFS) clean_all

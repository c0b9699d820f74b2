# stand-alone SDC of each mode and corner for the hand-off views, and the checks of the views
# make -f scripts/views.mk -j 3 view-sdcs view-checks RESULTS=... VIEWS_DIR=...
RESULTS ?= build/flow/results/ihp-sg13g2/enshi_lfm/base
VIEWS_DIR ?= build/views
VIEW_CHECKS_DIR ?= build/checks/views
VIEW_JOBS ?= 3
VIEW_TIMEOUT ?= 1800
PYTHON_EXE ?= python3

VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_MODES = func shift bist

# The SPEF of each corner is the last ECO round's extraction, which finish leaves unchanged
# (its nominal file is 6_final.spef).
VIEW_SPEF_slow = $(RESULTS)/5_9_wires_slow.spef
VIEW_SPEF_fast = $(RESULTS)/5_9_wires_fast.spef

VIEW_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEW_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEW_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
VIEW_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/enshi_lfm_$(mode)_slow.sdc $(VIEWS_DIR)/enshi_lfm_$(mode)_fast.sdc)
VIEW_SDC_SOURCES = constraints/enshi_lfm_mission.sdc scripts/write_sdc.tcl $(VIEW_ODB)

.PHONY: view-sdcs view-checks view-sdc-check view-lib-lef-check
view-sdcs: $(VIEW_SDCS)

# one corner in each session
define view_sdc
$(VIEWS_DIR)/enshi_lfm_%_$(1).sdc: constraints/enshi_lfm_%.sdc $(VIEW_SDC_SOURCES) $(VIEW_SPEF_$(1))
	mkdir -p $(VIEW_CHECKS_DIR) $(VIEWS_DIR)
	SDC_MODE=$$* SDC_CORNER=$(1) SDC_LIBS="$(VIEW_LIBS_$(1))" SDC_ODB=$(abspath $(VIEW_ODB)) \
		SDC_SPEF=$(abspath $(VIEW_SPEF_$(1))) SDC_OUTPUT=$$(abspath $$@) \
		timeout $(VIEW_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit scripts/write_sdc.tcl \
		> $(VIEW_CHECKS_DIR)/write_sdc_$$*_$(1).log 2>&1 \
		|| { tail -n 20 $(VIEW_CHECKS_DIR)/write_sdc_$$*_$(1).log; exit 1; }
endef
$(eval $(call view_sdc,slow))
$(eval $(call view_sdc,fast))

# both checks run even when the first one fails
view-checks: view-sdcs
	status=0; \
	$(MAKE) --no-print-directory -f scripts/views.mk view-sdc-check || status=1; \
	$(MAKE) --no-print-directory -f scripts/views.mk view-lib-lef-check || status=1; \
	exit $$status

view-sdc-check:
	$(PYTHON_EXE) scripts/compare_sdc.py --odb $(VIEW_ODB) --sdc-dir $(VIEWS_DIR) --out $(VIEW_CHECKS_DIR)/sdc \
		--jobs $(VIEW_JOBS) --timeout $(VIEW_TIMEOUT) --corner slow $(VIEW_SPEF_slow) $(VIEW_LIBS_slow) --corner fast $(VIEW_SPEF_fast) $(VIEW_LIBS_fast)

view-lib-lef-check:
	$(PYTHON_EXE) scripts/check_views.py --lef $(VIEWS_DIR)/enshi_lfm.lef --liberty slow $(VIEWS_DIR)/enshi_lfm_slow.lib \
		--liberty fast $(VIEWS_DIR)/enshi_lfm_fast.lib --sdc-dir $(VIEWS_DIR)

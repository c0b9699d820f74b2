FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD_DIR ?= build/flow

ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	NUM_CORES=$(NUM_CORES)

RESULTS = $(BUILD_DIR)/results/ihp-sg13g2/enshi_lfm/base

.PHONY: synth floorplan
synth floorplan:
	$(ORFS) $@

# Placement ends with a setup repair step of its own, whose database becomes 3_place.odb, so
# that the tree starts from repaired timing.
.PHONY: place
place:
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.odb

$(RESULTS)/3_6_place_repair.odb: $(RESULTS)/3_5_place_dp.odb flow/place_repair.tcl flow/rebuffer_chains.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	test -f $@

$(RESULTS)/3_place.odb: $(RESULTS)/3_6_place_repair.odb
	cp $< $@

.PHONY: cts route
cts route: place
	$(ORFS) $@

# Setup, hold, slew and clock slew are repaired last on the extracted wires of the routed database,
# in five ECO rounds (flow/eco.tcl): func, func, shift, func, shift. The first round reads the
# extraction of the fill stage or the parasitics folder of a sign-off run named by ECO_SPEF_DIR,
# and every later one the extraction of the round before. A shift round loads the fast corner
# alone. The last two rounds repair what the first three leave: in the fifth pass (8b70099) the
# shift round's hold buffers were followed by one setup miss of 8 ps and a load over its limit in
# func. Extraction runs in a session of its own (flow/extract.tcl), since OpenRCX drops the
# router's minimum-area patches from the database of its session. The last round's database, with
# any net that its extraction splits routed again, takes the place of the routed one that finish
# reads.
ECO_SPEF_DIR ?=
ECO_SCRIPTS = flow/eco.tcl flow/rebuffer_chains.tcl flow/block_diodes.tcl flow/clock_cells.tcl
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO1_SLOW = $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/slow_*.spef),$(RESULTS)/5_3_fillcell_slow.spef)
ECO1_FAST = $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/fast_*.spef),$(RESULTS)/5_3_fillcell_fast.spef)
# keep each round's extraction
# .SECONDARY is not used here, because it lets make skip a missing 3_6_place_repair.odb on a clean
# build: placement has already written 3_place.odb by then.
.PRECIOUS: $(RESULTS)/%_slow.spef $(RESULTS)/%_fast.spef
.PHONY: eco finish
eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_9_wires.applied

# Nets that the last round's extraction splits (scripts/spef_nets.py) are routed again
# (flow/reroute_nets.tcl), and the extraction of the result must split none. The copy is made once
# for each new result, so that a later call leaves finish up to date.
$(RESULTS)/5_9_wires.odb: $(RESULTS)/5_8_eco.odb $(RESULTS)/5_8_eco_slow.spef flow/reroute_nets.tcl scripts/spef_nets.py
	rm -f $@
	python3 scripts/spef_nets.py $(RESULTS)/5_8_eco.spef --list $(RESULTS)/5_9_wires.nets
	WIRES_INPUT=5_8_eco WIRES_OUTPUT=5_9_wires WIRES_NETS=$(abspath $(RESULTS)/5_9_wires.nets) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reroute_nets.tcl RUN_LOG_NAME_STEM=5_9_wires
	test -f $@

$(RESULTS)/5_9_wires.applied: $(RESULTS)/5_9_wires_slow.spef
	python3 scripts/spef_nets.py $(RESULTS)/5_9_wires.spef
	cp $(RESULTS)/5_9_wires.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_7_eco.sdc $(RESULTS)/5_route.sdc
	touch $@

$(RESULTS)/%_slow.spef $(RESULTS)/%_fast.spef: $(RESULTS)/%.odb flow/extract.tcl
	EXTRACT_STAGE=$* $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=$*_extract

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO1_SLOW) $(ECO1_FAST) $(ECO_SCRIPTS)
	rm -f $@
	ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_eco ECO_MODE=func ECO_SPEF_SLOW=$(abspath $(ECO1_SLOW)) \
		ECO_SPEF_FAST=$(abspath $(ECO1_FAST)) $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_slow.spef $(ECO_SCRIPTS)
	rm -f $@
	ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_MODE=func ECO_SPEF_SLOW=$(abspath $(RESULTS)/5_4_eco_slow.spef) \
		ECO_SPEF_FAST=$(abspath $(RESULTS)/5_4_eco_fast.spef) $(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco
	test -f $@

$(RESULTS)/5_6_eco.odb: $(RESULTS)/5_5_eco.odb $(RESULTS)/5_5_eco_slow.spef $(ECO_SCRIPTS)
	rm -f $@
	ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco ECO_MODE=shift ECO_SPEF_SLOW=$(abspath $(RESULTS)/5_5_eco_slow.spef) \
		ECO_SPEF_FAST=$(abspath $(RESULTS)/5_5_eco_fast.spef) $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_eco CORNERS=fast
	test -f $@

$(RESULTS)/5_7_eco.odb: $(RESULTS)/5_6_eco.odb $(RESULTS)/5_6_eco_slow.spef $(ECO_SCRIPTS)
	rm -f $@
	ECO_INPUT=5_6_eco ECO_OUTPUT=5_7_eco ECO_MODE=func ECO_SPEF_SLOW=$(abspath $(RESULTS)/5_6_eco_slow.spef) \
		ECO_SPEF_FAST=$(abspath $(RESULTS)/5_6_eco_fast.spef) $(ECO_RUN) RUN_LOG_NAME_STEM=5_7_eco
	test -f $@

$(RESULTS)/5_8_eco.odb: $(RESULTS)/5_7_eco.odb $(RESULTS)/5_7_eco_slow.spef $(ECO_SCRIPTS)
	rm -f $@
	ECO_INPUT=5_7_eco ECO_OUTPUT=5_8_eco ECO_MODE=shift ECO_SPEF_SLOW=$(abspath $(RESULTS)/5_7_eco_slow.spef) \
		ECO_SPEF_FAST=$(abspath $(RESULTS)/5_7_eco_fast.spef) $(ECO_RUN) RUN_LOG_NAME_STEM=5_8_eco CORNERS=fast
	test -f $@

finish: eco
	$(ORFS) finish

# The flow's finish merges the GDS again on every call (its merge depends on a phony target), so
# the views run it only when the rerouted last round is newer than the GDS.
$(RESULTS)/6_final.gds: $(RESULTS)/5_9_wires.applied
	$(ORFS) finish

# rerun one stage from the results of the stage before it
.PHONY: redo-synth redo-floorplan redo-place redo-cts
redo-synth redo-floorplan redo-place redo-cts:
	$(ORFS) clean_$(@:redo-%=%)
	$(MAKE) --no-print-directory $(@:redo-%=%)

.PHONY: redo-place-repair
redo-place-repair:
	rm -f $(RESULTS)/3_6_place_repair.odb
	$(MAKE) --no-print-directory place

.PHONY: check-floorplan
check-floorplan: place
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(RESULTS)/3_place.odb flow/config.mk

# timing of one stage's database in func mode, e.g. make timing STAGE=4_cts, with extracted
# wires when SPEF names a file
STAGE ?= 3_place
SPEF ?=
.PHONY: timing
timing:
	TIMING_ODB=$(abspath $(RESULTS)/$(STAGE).odb) \
	TIMING_SDC=$(CURDIR)/constraints/enshi_lfm_func.sdc \
	TIMING_CLOCKS_BUILT=$(if $(filter 1_% 2_% 3_%,$(STAGE)),0,1) TIMING_SPEF=$(abspath $(SPEF)) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(STAGE)

# picture of the placed layout, cells coloured by unit
.PHONY: picture
picture: place
	$(MAKE) --no-print-directory -f scripts/power.mk cell-classes POWER_DB=$(RESULTS)/3_place.odb \
		POWER_CLASSES=$(BUILD_DIR)/placed_classes.txt
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(BUILD_DIR)/enshi_lfm_placed.txt \
		PICTURE_UNITS=$(BUILD_DIR)/placed_classes.txt openroad -no_init -no_splash -exit flow/picture_boxes.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/enshi_lfm_placed.txt $(BUILD_DIR)/enshi_lfm_placed.png

# picture of the routed layout from the GDS
.PHONY: picture-routed
picture-routed:
	test -f $(RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/gds_picture.py $(RESULTS)/6_final.gds $(BUILD_DIR)/enshi_lfm_routed.png

.PHONY: early
early: place
	signoff run signoff/enshi_lfm.toml --early $(RESULTS)/3_place.odb

.PHONY: clean
clean:
	$(ORFS) clean_all

# continuous integration: function checks, and the flow through global placement with its checks
# The flow runs its stages one at a time (ORFS above is -j 1), because its floorplan step writes
# the .sdc that later rules need as a side effect, which a parallel make does not wait for.
CI_CORES ?= 6
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-function ci-flow global-place check-placed
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow NUM_CORES=8

ci-function:
	signoff run signoff/enshi_lfm.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/ci/function
	$(MAKE) --no-print-directory -f scripts/test.mk bist-rtl TEST_JOBS=2 TEST_OUT=build/ci

global-place:
	$(ORFS) floorplan
	$(ORFS) $(abspath $(GLOBAL_PLACED))

check-placed:
	CHECK_ODB=$(GLOBAL_PLACED) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_placed.tcl

ci-flow: global-place
	$(MAKE) --no-print-directory check-placed
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(GLOBAL_PLACED) flow/config.mk
	signoff run signoff/enshi_lfm.toml --early $(GLOBAL_PLACED) -j $(NUM_CORES) --out build/ci/early

# hand-off views of the finished block: GDS, netlist, SPEF of each corner, SDC of each mode and corner
# with plain numbers, LEF and Liberty
# Each Liberty corner is written in a session of its own, because with both corners loaded the
# fast view takes the slow clock-to-output.
VIEWS_DIR ?= build/views
VIEW_FILES = 6_final.gds 6_final.v 6_final.spef 5_9_wires_slow.spef 5_9_wires_fast.spef enshi_lfm.lef enshi_lfm_slow.lib enshi_lfm_fast.lib

.PHONY: views
views: eco
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(RESULTS)/,$(VIEW_FILES)) $(VIEWS_DIR)/
	$(MAKE) --no-print-directory -j 3 -f scripts/views.mk view-sdcs view-checks RESULTS=$(RESULTS) VIEWS_DIR=$(VIEWS_DIR)

# sign-off from a clean checkout: the block to GDS, the sign-off command, then the own checks
# on the final database (power, gating, scan shift and capture, BIST on the netlist, floorplan,
# clock-tree balance, antennas), each run even when an earlier one fails
FINAL_DB = $(RESULTS)/6_final.odb
OWN_CHECKS = scan-shift power clock-gates sram-enables bist-power xcheck

.PHONY: signoff own-checks
signoff: views
	mkdir -p build/checks
	signoff run signoff/enshi_lfm.toml -j $(NUM_CORES); echo $$? > build/checks/signoff.status
	$(MAKE) --no-print-directory own-checks
	test "$$(cat build/checks/signoff.status)" = 0

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f scripts/power.mk $$check POWER_DB=$(FINAL_DB) \
			POWER_SPEF=$(RESULTS)/6_final.spef || status=1; \
	done; \
	for check in scan-capture bist-netlist; do \
		$(MAKE) --no-print-directory -f scripts/test.mk $$check TEST_DB=$(FINAL_DB) || status=1; \
	done; \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
		$(FINAL_DB) flow/config.mk || status=1; \
	$(MAKE) --no-print-directory clock-balance || status=1; \
	$(MAKE) --no-print-directory antenna || status=1; \
	exit $$status

# mean flop clock arrivals of core_clk and axi_clk within 0.2 ns of each other at the slow, typical
# and fast corners, on the extraction of the routed database after the ECO rounds and the final one
.PHONY: clock-balance
clock-balance:
	python3 scripts/clock_balance.py $(FINAL_DB) --slow $(RESULTS)/5_9_wires_slow.spef \
		--typ $(RESULTS)/6_final.spef --fast $(RESULTS)/5_9_wires_fast.spef --out build/checks/clock_balance

# The SRAMs' abstracts hide their own wires and gates from the flow's antenna check and from
# sign-off's, so the final GDS is checked with the kit's deck, counting a diode or driver only from
# the metal that joins it. Its first run on a layout can take over half an hour.
.PHONY: antenna antenna-probe
antenna:
	python3 scripts/antenna_check.py $(RESULTS)/6_final.gds enshi_lfm build/checks/antenna --threads $(NUM_CORES)

# the check on two small layouts: a bare inverter input with 300 um of Metal2 must fail, and the
# same input with a diode must pass
antenna-probe:
	python3 scripts/antenna_probe.py build/checks/antenna_probe
	! python3 scripts/antenna_check.py build/checks/antenna_probe/antenna_probe_bare.gds antenna_probe \
		build/checks/antenna_probe/bare --threads 2
	grep -q "^ANTENNA FAIL" build/checks/antenna_probe/bare/antenna.txt
	python3 scripts/antenna_check.py build/checks/antenna_probe/antenna_probe_diode.gds antenna_probe \
		build/checks/antenna_probe/diode --threads 2

# scan capture and BIST on the final netlist (make scan-capture, make bist-netlist)
include scripts/test.mk

# power, gating and scan checks on the placed or final database

POWER_RESULTS ?= build/flow/results/ihp-sg13g2/enshi_lfm/base
POWER_DB ?= $(POWER_RESULTS)/3_place.odb
POWER_SIM ?= build/power/sim
POWER_REPORT ?= build/power/report
POWER_SCAN ?= build/power/scan
POWER_SPEF ?=
POWER_CLASSES ?= $(POWER_REPORT)/cell_classes.txt
POWER_PYTHON ?= python3

POWER_SIM_INPUTS = $(POWER_DB) tb/enshi_lfm_tb.sv $(wildcard tests/cases/workload_*.hex) \
	scripts/power_sim.py scripts/power_bench.sv scripts/clock_gate_cells.v
POWER_SPEF_OPTION = $(if $(POWER_SPEF),--spef $(POWER_SPEF))

# gate-level runs of the three workloads, SAIF and SRAM enable traces
$(POWER_SIM)/passed: $(POWER_SIM_INPUTS)
	rm -f $@
	$(POWER_PYTHON) scripts/power_sim.py $(POWER_DB) --out $(POWER_SIM)
	touch $@

# the bist run and its March C- interval, on the model of the workload runs
$(POWER_SIM)/bist_passed: $(POWER_SIM)/passed $(wildcard tests/cases/bist_*.hex)
	rm -f $@
	$(POWER_PYTHON) scripts/power_sim.py $(POWER_DB) --out $(POWER_SIM) --tests bist
	touch $@

# unit and class of every instance; a failed attribution leaves its table as .new
$(POWER_CLASSES): $(POWER_DB) scripts/cell_classes.py
	mkdir -p $(dir $@)
	rm -f $@
	openroad -no_init -no_splash -threads 1 -exit -python scripts/cell_classes.py $(POWER_DB) $@.new \
		> $@.log 2>&1; status=$$?; grep -v '^\[INFO' $@.log; test $$status = 0 && mv $@.new $@

.PHONY: power bist-power cell-classes scan-shift clock-gates sram-enables xcheck
power: $(POWER_SIM)/passed $(POWER_CLASSES)
	$(POWER_PYTHON) scripts/power_check.py $(POWER_DB) --classes $(POWER_CLASSES) --sim $(POWER_SIM) \
		--out $(POWER_REPORT) $(POWER_SPEF_OPTION)

bist-power: $(POWER_SIM)/bist_passed $(POWER_CLASSES)
	$(POWER_PYTHON) scripts/power_check.py $(POWER_DB) --classes $(POWER_CLASSES) --sim $(POWER_SIM) \
		--out $(POWER_REPORT)/bist --bist $(POWER_SPEF_OPTION)

cell-classes: $(POWER_CLASSES)

scan-shift:
	$(POWER_PYTHON) scripts/scan_shift.py $(POWER_DB) --out $(POWER_SCAN)

clock-gates:
	mkdir -p build/checks
	openroad -no_init -no_splash -threads 1 -exit -python scripts/clock_gates.py $(POWER_DB) \
		> build/checks/clock_gates.log 2>&1; status=$$?; grep -v '^\[INFO' build/checks/clock_gates.log; exit $$status

sram-enables: $(POWER_SIM)/passed
	$(POWER_PYTHON) scripts/sram_enables.py $(addprefix $(POWER_SIM)/,workload_full.enables \
		workload_partial.enables workload_idle.enables)

xcheck:
	$(POWER_PYTHON) scripts/xcheck.py --out build/checks/xcheck

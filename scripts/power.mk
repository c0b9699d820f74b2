# power and gating checks on the placed database

POWER_RESULTS ?= build/flow/results/ihp-sg13g2/enshi_lfm/base
POWER_DB ?= $(POWER_RESULTS)/3_place.odb
POWER_SIM ?= build/power/sim
POWER_PYTHON ?= python3

POWER_SIM_INPUTS = $(POWER_DB) tb/enshi_lfm_tb.sv $(wildcard tests/cases/workload_*.hex) \
	scripts/power_sim.py scripts/power_bench.sv scripts/clock_gate_cells.v

# gate-level runs of the three workloads, SAIF and SRAM enable traces
$(POWER_SIM)/passed: $(POWER_SIM_INPUTS)
	rm -f $@
	$(POWER_PYTHON) scripts/power_sim.py $(POWER_DB) --out $(POWER_SIM)
	touch $@

.PHONY: power clock-gates sram-enables xcheck
power: $(POWER_SIM)/passed
	$(POWER_PYTHON) scripts/power_check.py $(POWER_DB) --sim $(POWER_SIM) --out build/power/report

clock-gates:
	mkdir -p build/checks
	openroad -no_init -no_splash -threads 1 -exit -python scripts/clock_gates.py $(POWER_DB) \
		> build/checks/clock_gates.log 2>&1; status=$$?; grep -v '^\[INFO' build/checks/clock_gates.log; exit $$status

sram-enables: $(POWER_SIM)/passed
	$(POWER_PYTHON) scripts/sram_enables.py $(addprefix $(POWER_SIM)/,workload_full.enables \
		workload_partial.enables workload_idle.enables)

xcheck:
	$(POWER_PYTHON) scripts/xcheck.py --out build/checks/xcheck

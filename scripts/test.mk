# scan capture and memory BIST on the final netlist, and memory BIST on the RTL

TEST_DB ?= build/flow/results/ihp-sg13g2/enshi_lfm/base/6_final.odb
TEST_OUT ?= build/checks
TEST_JOBS ?= 4
TEST_PYTHON ?= python3
SCAN_CAPTURE_OPTIONS ?=
BIST_NETLIST_OPTIONS ?=
BIST_RTL ?= rtl

.PHONY: scan-capture bist-netlist bist-rtl
scan-capture:
	$(TEST_PYTHON) scripts/scan_shift.py $(TEST_DB) --capture --out $(TEST_OUT)/scan_capture --jobs $(TEST_JOBS) \
		$(SCAN_CAPTURE_OPTIONS)

bist-netlist:
	$(TEST_PYTHON) scripts/bist_netlist.py $(TEST_DB) --out $(TEST_OUT)/bist_netlist --jobs $(TEST_JOBS) \
		$(BIST_NETLIST_OPTIONS)

bist-rtl:
	$(TEST_PYTHON) scripts/bist_netlist.py --rtl $(BIST_RTL) --out $(TEST_OUT)/bist_rtl --jobs $(TEST_JOBS) \
		$(BIST_NETLIST_OPTIONS)

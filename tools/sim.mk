# FOUR-STATE RESET CHECK
# poppy starts every flop and memory unknown. sim-xcheck passes when no control
# output is unknown once its reset has acted. sim-xcheck-bad runs a copy of
# the bench that never asserts rst_n and must fail.
POPPY ?= poppy
XCHECK_DIR ?= build/tb/xcheck
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_FILES = $(RTL_FILES) macros/fakeram7_256x34.v macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv

.PHONY: sim-xcheck sim-xcheck-bad

sim-xcheck:
	mkdir -p $(XCHECK_DIR)
	$(POPPY) sim $(XCHECK_FILES) tb/btb_xcheck_tb.sv --top btb_xcheck_tb --seed 1 \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

sim-xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	cp tb/btb_xcheck_tb.sv $(XCHECK_DIR)/btb_xcheck_tb.sv
	patch -s $(XCHECK_DIR)/btb_xcheck_tb.sv tests/cases/xcheck_no_core_reset.patch
	! $(POPPY) sim $(XCHECK_FILES) $(XCHECK_DIR)/btb_xcheck_tb.sv --top btb_xcheck_tb --seed 1 \
	  > $(XCHECK_DIR)/xcheck_bad.log 2>&1
	grep -m 1 'unknown after reset' $(XCHECK_DIR)/xcheck_bad.log

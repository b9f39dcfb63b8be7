# FOUR-STATE RESET CHECK
# poppy starts every flop and memory unknown. sim-xcheck passes when no control
# output is unknown once its reset has acted. sim-xcheck-bad runs a copy of
# the bench that never asserts rst_n and must fail.
POPPY ?= poppy
XCHECK_DIR ?= build/tb/xcheck
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_RTL ?= $(RTL_FILES)
MACRO_MODELS ?= macros/fakeram7_256x34.v macros/fakeregfile_32x46.v
XCHECK_FILES = $(XCHECK_RTL) $(MACRO_MODELS) tb/ICGx1_ASAP7_75t_L.sv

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

# METADATA CHECK
# The bench runs inside a wrapper that compares every metadata queue write
# with the model, once for each run of design.json, and the workload must
# write every case of bits 90 and 91. sim-meta-bad inverts bit 91 in a copy of
# the RTL and must fail.
META_DIR ?= build/tb/meta
META_FILES = macros/fakeram7_256x34.v macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv tb/btb_model.sv \
  tb/btb_tb.sv tests/btb_meta_tb.sv
meta_runs = $(shell python3 -c 'import json; \
  [print(words.replace(" ", ",")) for words in json.load(open("design.json"))["bench"]["plusargs"]]')

.PHONY: sim-meta sim-meta-bad

sim-meta:
	mkdir -p $(META_DIR)
	for words in $(meta_runs); do \
	  name=$$(echo $$words | sed -e 's/+test=//' -e 's/,+seed=/_/' -e 's/,/_/g'); \
	  cases=; case $$words in *workload*) cases=+meta_cases;; esac; \
	  $(POPPY) sim $(RTL_FILES) $(META_FILES) --top btb_meta_tb --seed 1 $$(echo $$words | sed 's/,+/ +/g') \
	    $$cases > $(META_DIR)/$$name.log 2>&1 || { tail -5 $(META_DIR)/$$name.log; exit 1; }; \
	  grep -q 'metadata check PASS' $(META_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(META_DIR)/$$name.log \
	    || { grep -m 3 'FAIL' $(META_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: $$(grep -m 1 'metadata check:' $(META_DIR)/$$name.log)"; \
	done

sim-meta-bad:
	mkdir -p $(META_DIR)/bad
	cp $(RTL_FILES) $(META_DIR)/bad/
	patch -s $(META_DIR)/bad/btb_select.sv tests/cases/meta_bit91_inverted.patch
	-$(POPPY) sim $(addprefix $(META_DIR)/bad/,$(notdir $(RTL_FILES))) $(META_FILES) --top btb_meta_tb --seed 1 \
	  +test=workload > $(META_DIR)/bad.log 2>&1
	grep -q 'BENCH FAIL' $(META_DIR)/bad.log
	grep -m 1 'metadata write' $(META_DIR)/bad.log

# REGION UNIQUENESS
# The model stops the bench when an allocation gives a region entry the base
# of another valid entry. sim-region-bad removes the model's bypass of a
# same-cycle allocation in a copy, so that two updates into one new region
# allocate it twice, and the first failure of the regions run must be that.
REGION_DIR ?= build/tb/region
REGION_FILES = $(RTL_FILES) macros/fakeram7_256x34.v macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv

.PHONY: sim-region-bad

sim-region-bad:
	mkdir -p $(REGION_DIR)
	cp tb/btb_model.sv $(REGION_DIR)/btb_model.sv
	patch -s $(REGION_DIR)/btb_model.sv tests/cases/region_bypass_removed.patch
	! $(POPPY) sim $(REGION_FILES) $(REGION_DIR)/btb_model.sv tb/btb_tb.sv --top btb_tb --seed 1 +test=regions \
	  > $(REGION_DIR)/bad.log 2>&1
	grep -m 1 'BENCH FAIL' $(REGION_DIR)/bad.log | grep 'allocated with base'

# BOUNDED WRITE WAIT ON F0
# F0's RTL has no forced write slot, so under F1's bench the lookup stream
# that holds one head of the write queue holds it for ever, the queue fills
# and upd_ready falls. sim-f1-bound-bad runs bounded_wait on a copy of F0's
# RTL with F1's bench and must fail on the wait bound.
F1_BAD_DIR ?= build/f1/bad

.PHONY: sim-f1-bound-bad

sim-f1-bound-bad: build/f1/rtl/patched
	rm -rf $(F1_BAD_DIR)
	mkdir -p $(F1_BAD_DIR)
	cp $(F0_RTL_FILES) build/f1/tb/btb_model.sv build/f1/tb/btb_tb.sv $(F1_BAD_DIR)/
	! $(POPPY) sim $(addprefix $(F1_BAD_DIR)/,$(notdir $(F0_RTL_FILES))) macros/fakeregfile_128x64.v \
	  macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv $(F1_BAD_DIR)/btb_model.sv $(F1_BAD_DIR)/btb_tb.sv \
	  --top btb_tb --seed 1 +test=bounded_wait > $(F1_BAD_DIR)/bad.log 2>&1
	grep -q 'BENCH FAIL' $(F1_BAD_DIR)/bad.log
	grep -m 1 'upd_ready low for more than .* the wait bound' $(F1_BAD_DIR)/bad.log

# PORT FAULTS ON F1
# F1's copy without f1/port_fixes.patch (F0's copy with f1/f1.patch) runs
# restart_last_full, reset_late_answer and region_churn under F1's bench,
# each alone, and each must fail on its own check: the restart of the last
# updated prediction at 31 outstanding is never accepted, a CYCLES read cut
# by a core reset ends OKAY with zero data, and the churn loses port cycles
# to the credit limit.
F1_PORT_BAD_DIR ?= build/f1/port-bad
F1_PORT_BAD_RTL = $(subst build/f0/,$(F1_PORT_BAD_DIR)/,$(F0_RTL_FILES))

.PHONY: sim-f1-port-bad

sim-f1-port-bad: build/f1/rtl/patched
	rm -rf $(F1_PORT_BAD_DIR)
	mkdir -p $(F1_PORT_BAD_DIR)
	cp -r build/f0/rtl build/f0/tb $(F1_PORT_BAD_DIR)/
	rm $(F1_PORT_BAD_DIR)/rtl/patched $(F1_PORT_BAD_DIR)/tb/patched
	patch -s -p1 -d $(F1_PORT_BAD_DIR) < f1/f1.patch
	for test in restart_last_full reset_late_answer region_churn; do \
	  ! $(POPPY) sim $(F1_PORT_BAD_RTL) macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v \
	    tb/ICGx1_ASAP7_75t_L.sv build/f1/tb/btb_model.sv build/f1/tb/btb_tb.sv --top btb_tb --seed 1 \
	    +test=$$test > $(F1_PORT_BAD_DIR)/$$test.log 2>&1 || exit 1; \
	  grep -q 'BENCH FAIL' $(F1_PORT_BAD_DIR)/$$test.log || exit 1; \
	done
	grep -m 1 'at 31 outstanding: .* not accepted within' $(F1_PORT_BAD_DIR)/restart_last_full.log
	grep -m 1 'late reset step .* OKAY with 00000000' $(F1_PORT_BAD_DIR)/reset_late_answer.log
	grep -m 1 'region churn: .* lost to the credit limit' $(F1_PORT_BAD_DIR)/region_churn.log

# ANSWER PROBE ON F1
# Under ANSWER_PROBE the bench watches the core's response registers from
# its acknowledge until apb_pready and fails if they change in between.
# sim-f1-answer-hold runs reset_answer_hold with it on F1's RTL and must
# pass.
F1_HOLD_DIR ?= build/f1/answer-hold
F1_SIM_FILES = macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv \
  build/f1/tb/btb_model.sv build/f1/tb/btb_tb.sv

.PHONY: sim-f1-answer-hold

sim-f1-answer-hold: build/f1/rtl/patched
	mkdir -p $(F1_HOLD_DIR)
	$(POPPY) sim $(F1_RTL_FILES) $(F1_SIM_FILES) +define+ANSWER_PROBE --top btb_tb --seed 1 \
	  +test=reset_answer_hold +period_ns=0.9375 > $(F1_HOLD_DIR)/hold.log 2>&1 \
	  || { grep -m 3 'BENCH FAIL' $(F1_HOLD_DIR)/hold.log; exit 1; }
	grep -q 'BENCH PASS' $(F1_HOLD_DIR)/hold.log
	grep -m 1 'answer probe: [1-9][0-9]* answers watched' $(F1_HOLD_DIR)/hold.log

# PORT MENDS ON F1
# F1's copy without f1/port_mends.patch runs second_chance and, with the
# answer probe, reset_answer_hold under F1's bench. Each must fail on its
# own check: a burst of new regions replaces a referenced region, and the
# answer changes after a core reset before apb_pready.
F1_MENDS_BAD_DIR ?= build/f1/port-mends-bad
F1_MENDS_BAD_RTL = $(subst build/f0/,$(F1_MENDS_BAD_DIR)/,$(F0_RTL_FILES))

.PHONY: sim-f1-port-mends-bad

sim-f1-port-mends-bad: build/f1/rtl/patched
	rm -rf $(F1_MENDS_BAD_DIR)
	mkdir -p $(F1_MENDS_BAD_DIR)
	cp -r build/f0/rtl build/f0/tb $(F1_MENDS_BAD_DIR)/
	rm $(F1_MENDS_BAD_DIR)/rtl/patched $(F1_MENDS_BAD_DIR)/tb/patched
	patch -s -p1 -d $(F1_MENDS_BAD_DIR) < f1/f1.patch
	patch -s -p1 -d $(F1_MENDS_BAD_DIR) < f1/port_fixes.patch
	for test in second_chance reset_answer_hold; do \
	  probe=; case $$test in reset_answer_hold) probe=+define+ANSWER_PROBE;; esac; \
	  ! $(POPPY) sim $(F1_MENDS_BAD_RTL) $(F1_SIM_FILES) $$probe --top btb_tb --seed 1 +test=$$test \
	    +period_ns=0.9375 > $(F1_MENDS_BAD_DIR)/$$test.log 2>&1 || { echo "$$test passed on the old RTL"; exit 1; }; \
	  grep -q 'BENCH FAIL' $(F1_MENDS_BAD_DIR)/$$test.log || exit 1; \
	done
	grep -m 1 'second chance: referenced region [0-9]* replaced by the burst' $(F1_MENDS_BAD_DIR)/second_chance.log
	grep -m 1 'answer probe: the answer .* changed to .* between the acknowledge and apb_pready' \
	  $(F1_MENDS_BAD_DIR)/reset_answer_hold.log

# SCAN SHIFT SIMULATION
# The routed netlist shifts a random pattern through all eight chains in
# poppy, with the kit's cell models and no delays. Those models name the RVT
# cells only and repeat their primitives in every file, so one file with the
# primitives once and the cells under their LVT and SLVT names is made at run
# time. Chain lengths come from the flow's scan report. sim-scan-bad ties one
# scan input low in a copy of the netlist and must fail.
SCAN_DIR ?= build/sim/scan
SCAN_NETLIST = $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS = $(FLOW_REPORTS)/4_scan_chains.rpt
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_FILES = $(SCAN_DIR)/cells.v $(MACRO_MODELS)
scan_lengths = $(shell awk '{ printf "+length%d=%d ", $$1, $$2 }' $(SCAN_CHAINS))

.PHONY: sim-scan sim-scan-bad

$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	awk '/^primitive/,/^endprimitive/' $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.tmp
	for vt in L SL; do \
	  for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
	    awk '/^primitive/,/^endprimitive/ { next } 1' $$model | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	  done; \
	done >> $@.tmp
	mv $@.tmp $@

sim-scan: $(SCAN_DIR)/cells.v $(FINAL_DEF) tb/btb_scan_tb.sv
	$(POPPY) sim -nospecify $(SCAN_FILES) $(SCAN_NETLIST) tb/btb_scan_tb.sv --top btb_scan_tb --seed 1 \
	  $(scan_lengths) > $(SCAN_DIR)/scan.log 2>&1 || { grep -v 'declared twice' $(SCAN_DIR)/scan.log | tail -20; exit 1; }
	grep 'SCAN PASS' $(SCAN_DIR)/scan.log

sim-scan-bad: $(SCAN_DIR)/cells.v $(FINAL_DEF) tb/btb_scan_tb.sv
	perl -pe 's/\.SI\([^()]*\)/.SI(1\x27b0)/ if /\.SI\(/ && ++$$count == 100' $(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	grep -q "SI(1'b0)" $(SCAN_DIR)/cut.v
	! $(POPPY) sim -nospecify $(SCAN_FILES) $(SCAN_DIR)/cut.v tb/btb_scan_tb.sv --top btb_scan_tb --seed 1 \
	  $(scan_lengths) > $(SCAN_DIR)/scan_bad.log 2>&1
	grep -m 1 'SCAN FAIL' $(SCAN_DIR)/scan_bad.log

# REGISTER-FILE MODEL
# The 128x64 model must pass its own bench, and must flag a read and a write
# of one word in one cycle: sim-register-file-bad makes the bench do that,
# and poppy must fail on the model's error.
REGFILE_DIR ?= build/tb/register-file
REGFILE_FILES = macros/fakeregfile_128x64.v tests/register_file_tb.sv

.PHONY: sim-register-file sim-register-file-bad

sim-register-file:
	mkdir -p $(REGFILE_DIR)
	$(POPPY) sim $(REGFILE_FILES) --top register_file_tb --seed 1 > $(REGFILE_DIR)/good.log 2>&1 \
	  || { tail -20 $(REGFILE_DIR)/good.log; exit 1; }
	grep 'register file bench done' $(REGFILE_DIR)/good.log

sim-register-file-bad:
	mkdir -p $(REGFILE_DIR)
	! $(POPPY) sim $(REGFILE_FILES) --top register_file_tb --seed 1 +collide=1 > $(REGFILE_DIR)/bad.log 2>&1
	grep -m 1 'read and write of word 9 in one cycle' $(REGFILE_DIR)/bad.log

# PORT FAULTS ON E0'S OLD RTL
# E0's RTL before its port fixes is D1's patched RTL. sim-e0-port-faults-bad
# runs each of the four port-fault tests of E0's bench on a copy of it, and
# each must fail on its own check.
E0_BAD_DIR ?= build/e0/bad
E0_BAD_FILES = $(addprefix $(E0_BAD_DIR)/,$(notdir $(D1_RTL_FILES))) macros/fakeram7_256x34.v \
  macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv $(E0_BAD_DIR)/btb_model.sv $(E0_BAD_DIR)/btb_tb.sv

.PHONY: sim-e0-port-faults-bad

sim-e0-port-faults-bad: build/e0/rtl/patched
	rm -rf $(E0_BAD_DIR)
	mkdir -p $(E0_BAD_DIR)
	cp $(D1_RTL_FILES) build/e0/tb/btb_model.sv build/e0/tb/btb_tb.sv $(E0_BAD_DIR)/
	for test in restart_last array_under_writes core_reset_late region_churn; do \
	  ! $(POPPY) sim $(E0_BAD_FILES) --top btb_tb --seed 1 +test=$$test +period_ns=0.9375 \
	    > $(E0_BAD_DIR)/$$test.log 2>&1 || { echo "$$test passed on the old RTL"; exit 1; }; \
	  grep -q 'BENCH FAIL' $(E0_BAD_DIR)/$$test.log || exit 1; \
	done
	grep -m 1 'restart of tag [0-9]*, updated last, not accepted in [0-9]* cycles' $(E0_BAD_DIR)/restart_last.log
	grep -m 1 'array under writes: ARRAY_SEL write took [0-9]* wait cycles' $(E0_BAD_DIR)/array_under_writes.log
	grep -m 1 'core reset late: .* CYCLES read 00000000 with OKAY' $(E0_BAD_DIR)/core_reset_late.log
	grep -m 1 'region churn: lkp_ready low in [0-9]* cycles' $(E0_BAD_DIR)/region_churn.log

# PORT MENDS ON E0
# sim-e0-answer-hold runs reset_answer_hold on E0's RTL with ANSWER_PROBE,
# which adds a monitor of the core's answer from its acknowledge until
# apb_pready, and must pass. E0's RTL before its port mends is D1's patched
# RTL with e0/port_fixes.patch. sim-e0-port-mends-bad runs second_chance,
# and reset_answer_hold with the probe, on a copy of it under E0's bench,
# and each must fail on its own check.
E0_HOLD_DIR ?= build/e0/answer-hold
E0_UNMENDED_DIR ?= build/e0/unmended
E0_BENCH_FILES = macros/fakeram7_256x34.v macros/fakeregfile_32x46.v tb/ICGx1_ASAP7_75t_L.sv \
  build/e0/tb/btb_model.sv build/e0/tb/btb_tb.sv
E0_UNMENDED_FILES = $(addprefix $(E0_UNMENDED_DIR)/,$(RTL_FILES)) $(E0_BENCH_FILES)

.PHONY: sim-e0-answer-hold sim-e0-port-mends-bad

sim-e0-answer-hold: build/e0/rtl/patched
	mkdir -p $(E0_HOLD_DIR)
	$(POPPY) sim $(E0_RTL_FILES) $(E0_BENCH_FILES) --top btb_tb --seed 1 +define+ANSWER_PROBE \
	  +test=reset_answer_hold +period_ns=0.9375 > $(E0_HOLD_DIR)/hold.log 2>&1 \
	  || { grep -m 5 'BENCH FAIL' $(E0_HOLD_DIR)/hold.log; exit 1; }
	grep 'reset answer hold:' $(E0_HOLD_DIR)/hold.log
	grep 'BENCH PASS' $(E0_HOLD_DIR)/hold.log

sim-e0-port-mends-bad: build/e0/rtl/patched
	rm -rf $(E0_UNMENDED_DIR)
	mkdir -p $(E0_UNMENDED_DIR)
	cp -r $(D1_DIR)/rtl $(D1_DIR)/tb $(E0_UNMENDED_DIR)/
	rm $(E0_UNMENDED_DIR)/rtl/copied $(E0_UNMENDED_DIR)/rtl/patched
	patch -s -p1 -d $(E0_UNMENDED_DIR) < e0/port_fixes.patch
	! $(POPPY) sim $(E0_UNMENDED_FILES) --top btb_tb --seed 1 +test=second_chance +period_ns=0.9375 \
	  > $(E0_UNMENDED_DIR)/second_chance.log 2>&1 || { echo "second_chance passed on the RTL before the mends"; exit 1; }
	! $(POPPY) sim $(E0_UNMENDED_FILES) --top btb_tb --seed 1 +define+ANSWER_PROBE +test=reset_answer_hold \
	  +period_ns=0.9375 > $(E0_UNMENDED_DIR)/reset_answer_hold.log 2>&1 \
	  || { echo "reset_answer_hold passed on the RTL before the mends"; exit 1; }
	grep -m 1 'BENCH FAIL.*second chance: entry [0-9]*, referenced before the burst, was replaced' \
	  $(E0_UNMENDED_DIR)/second_chance.log
	grep -m 1 "BENCH FAIL.*answer probe: the core's answer changed" $(E0_UNMENDED_DIR)/reset_answer_hold.log

# REVISION F1
# F1 is a metal-only ECO on F0's final database that bounds the write
# queue's wait under the same-word rule, built from F0's spare cells alone.
# f1/f1.patch changes a copy of F0's RTL and bench, and f1/port_fixes.patch
# then mends the restart credit, the core access response and the region
# replacement, with a test of each. Both are diffs of two copies of rtl/ and
# tb/ (diff -ru a b, the dates cut from the file lines), the second taken
# from the copy after f1/f1.patch.
F1_DIR = build/f1
F1_RTL_FILES = $(subst build/f0/,$(F1_DIR)/,$(F0_RTL_FILES))
F1_RTL = $(F1_DIR)/rtl/patched

.PHONY: f1-rtl f1-lint f1-bench f1-function

# RTL AND BENCH
f1-rtl: $(F1_RTL)

$(F1_RTL): $(F0_RTL) f1/f1.patch f1/port_fixes.patch f1/port_mends.patch
	rm -rf $(F1_DIR)/rtl $(F1_DIR)/tb
	mkdir -p $(F1_DIR)
	cp -r $(F0_DIR)/rtl $(F0_DIR)/tb $(F1_DIR)/
	rm $(F1_DIR)/rtl/patched $(F1_DIR)/tb/patched
	patch -s -p1 -d $(F1_DIR) < f1/f1.patch
	patch -s -p1 -d $(F1_DIR) < f1/port_fixes.patch
	patch -s -p1 -d $(F1_DIR) < f1/port_mends.patch
	touch $@

f1-lint: $(F1_RTL)
	verilator --lint-only -Wall --top-module btb macros/$(F0_TABLE).v macros/fakeregfile_32x46.v \
	  tb/ICGx1_ASAP7_75t_L.sv $(F1_RTL_FILES)

f1-bench: $(F1_RTL)
	$(SIGNOFF) run signoff/btb_f1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/f1-bench

f1-function: $(F1_RTL)
	$(SIGNOFF) run signoff/btb_f1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/f1-function

# SYNTHESIS
# F1's own netlist of the patched RTL is the reference that sign-off's
# equivalence check holds the ECO's final netlist to.
.PHONY: f1-synth f1-budget f1-eco f1-final f1-equivalence f1-spares f1-picture

f1-synth: $(F1_DIR)/synth/btb.v

$(F1_DIR)/synth/btb.v: $(F1_RTL)
	$(MAKE) --no-print-directory -f flow/flow.mk synth SYNTH_DIR=$(F1_DIR)/synth \
	  RTL_FILES='$(F1_RTL_FILES)' NUM_CORES=$(F0_CORES) TABLE_MACRO=$(F0_TABLE) speed_grade=c0

# METAL-ONLY ECO
# The spares are rewired on F0's final database under the f1 flow variant,
# and the stock flow's final report and GDS follow. f1-budget stops the
# same script before its first edit and reports the budget of every changed
# path from F0's routed wires and the chosen spares.
F1_RESULTS = $(FLOW_WORK)/results/asap7/btb/f1
F1_REPORTS = $(FLOW_WORK)/reports/asap7/btb/f1
F1_LOGS = $(FLOW_WORK)/logs/asap7/btb/f1
F1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BTB_ROOT)/flow/config_f0.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(F0_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=f1
F1_ECO_SCRIPTS = flow/f1_eco.tcl flow/eco_spares.tcl flow/routed_start.tcl $(SDC)

f1-budget: $(F0_RESULTS)/6_final.gds $(F1_ECO_SCRIPTS)
	mkdir -p $(F1_REPORTS)
	$(F1_ORFS) ECO_START_ODB=$(abspath $(F0_RESULTS)/6_final.odb) RUN_SCRIPT=$(BTB_ROOT)/flow/f1_eco.tcl \
	  ECO_BUDGET_ONLY=1 RUN_LOG_NAME_STEM=6_budget run > /dev/null
	cat $(F1_REPORTS)/f1_eco_budget.rpt

f1-eco: $(F1_RESULTS)/6_1_fill.odb

$(F1_RESULTS)/6_1_fill.odb: $(F0_RESULTS)/6_final.gds $(F1_ECO_SCRIPTS) | $(F1_DIR)/synth/btb.v
	rm -f $@
	$(F1_ORFS) ECO_START_ODB=$(abspath $(F0_RESULTS)/6_final.odb) RUN_SCRIPT=$(BTB_ROOT)/flow/f1_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco run > /dev/null
	test -f $@ || { tail -20 $(F1_LOGS)/6_eco.log; exit 1; }
	cat $(F1_REPORTS)/f1_eco_budget.rpt $(F1_REPORTS)/f1_eco_paths.rpt $(F1_REPORTS)/f1_eco_changes.rpt

f1-final: $(F1_RESULTS)/6_final.gds

$(F1_RESULTS)/6_final.gds: $(F1_RESULTS)/6_1_fill.odb flow/final_report.tcl
	cp $(F1_RESULTS)/6_1_fill.sdc $(F1_RESULTS)/6_final.sdc
	$(F1_ORFS) do-6_report do-gds

# EQUIVALENCE
# Two proofs in turn: F1's synthesized netlist against F1's RTL, then the
# ECO's final netlist against the synthesized one. The final netlist grew
# from F0's, and its response registers lost their reset in the ECO, so a
# single proof from the RTL found no register relation within its budget.
f1-equivalence: $(F1_RESULTS)/6_final.gds $(F1_DIR)/synth/btb.v
	$(call revision_equivalence,$(F1_DIR)/synth/btb.v,$(F1_DIR),equiv-synth,$(F1_RTL_FILES)) TABLE_MACRO=$(F0_TABLE)
	$(MAKE) --no-print-directory -f flow/flow.mk netlist-equivalence EQUIV_GOLDEN=$(F1_DIR)/synth/btb.v \
	  EQUIV_NETLIST=$(F1_RESULTS)/6_final.v EQUIV_DIR=$(F1_DIR)/equiv NUM_CORES=$(ECO_CORES) TABLE_MACRO=$(F0_TABLE)

# The final netlist with the read data's reset pin taken to the core reset's
# running level, not held low, must fail the second proof on a difference.
.PHONY: f1-equivalence-bad

f1-equivalence-bad: $(F1_RESULTS)/6_final.gds $(F1_DIR)/synth/btb.v
	sed -f tests/cases/f1_response_reset_level.sed $(F1_RESULTS)/6_final.v > $(F1_DIR)/equivalence_bad.v
	! cmp -s $(F1_RESULTS)/6_final.v $(F1_DIR)/equivalence_bad.v
	! $(MAKE) --no-print-directory -f flow/flow.mk netlist-equivalence EQUIV_GOLDEN=$(F1_DIR)/synth/btb.v \
	  EQUIV_NETLIST=$(F1_DIR)/equivalence_bad.v EQUIV_DIR=$(F1_DIR)/equiv-bad NUM_CORES=$(ECO_CORES) TABLE_MACRO=$(F0_TABLE)
	$(call equivalence_differs,$(F1_DIR)/equiv-bad)

# SPARES AFTER THE ECO
# The spares that the ECO took are listed with their new nets, and the rest
# must still be tied and open, within the reach of every cell.
f1-spares: $(F1_RESULTS)/6_final.gds
	awk '{print $$1}' $(F1_REPORTS)/f1_eco_changes.rpt > $(F1_DIR)/used_spares.txt
	$(call revision_spares,$(F1_RESULTS)/6_final.def,$(F1_DIR),USED_SPARES=$(F1_DIR)/used_spares.txt \
	  SPARES_CSV=$(F1_DIR)/spares.csv SPARE_REACH=$(SPARE_REACH),spares)

# MASK CHANGES
.PHONY: f1-masks

f1-masks: $(F1_DIR)/mask_changes.csv

$(F1_DIR)/mask_changes.csv: $(F0_RESULTS)/6_final.gds $(F1_RESULTS)/6_final.gds scripts/mask_changes.py
	mkdir -p $(F1_DIR)
	$(mask_changes) $(F0_RESULTS)/6_final.gds $(F1_RESULTS)/6_final.gds $@

# PICTURE
f1-picture: $(F1_RESULTS)/6_final.gds scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(F1_RESULTS)/6_final.def PICTURE=runs/btb_f1_routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESOLUTION=0.2 openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# BUMP PLAN
# F1 keeps F0's die, so F0's plan must still come from the generator.
.PHONY: f1-bumps

f1-bumps: $(F1_RESULTS)/6_final.gds
	$(call revision_bumps,signoff/btb_f0_bumps.toml,$(F1_DIR),$(F1_RESULTS)/6_final.def)

# CLOCK TREE BY LEVEL, GATE AND WIRE
# A report with no verdict of its own, on E0's and F0's final layouts.
.PHONY: clock-split-e0 clock-split-f0

clock-split-e0 clock-split-f0: clock-split-%:
	PLATFORM_DIR=$(PLATFORM_DIR) LABEL=$* NETLIST=$(FLOW_WORK)/results/asap7/btb/$*/6_final.v \
	  SPEF=$(FLOW_WORK)/results/asap7/btb/$*/6_final.spef SDC=$(FLOW_WORK)/results/asap7/btb/$*/6_final.sdc \
	  sta -no_init -no_splash -exit scripts/clock_split.tcl | grep '^$*:'

# PATHS THAT THE ECO MUST LEAVE ALONE
# The drain, the write enables and S2 on F0's and F1's final layouts, both
# timed under F0's written constraints: F1's copy names other reference
# registers for the port budgets, which moves paths from the ports alone.
.PHONY: f1-drain-slack

f1-drain-slack: $(F1_RESULTS)/6_final.gds
	for revision in f0 f1; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LABEL=$$revision NETLIST=$(FLOW_WORK)/results/asap7/btb/$$revision/6_final.v \
	    SPEF=$(FLOW_WORK)/results/asap7/btb/$$revision/6_final.spef SDC=$(F0_RESULTS)/6_final.sdc \
	    sta -no_init -no_splash -exit scripts/drain_slack.tcl | grep "^$$revision:" || exit 1; \
	done

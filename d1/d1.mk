# REVISION D1
# D1 is a metal-only ECO on the routed D0 database: CTRL.ALT_DISABLE, built
# from D0's spare cells alone. eco/eco3.patch patches a copy of D0's RTL and
# bench.
D1_DIR = build/d1
D1_RTL_FILES = $(addprefix $(D1_DIR)/,$(RTL_FILES))

.PHONY: d1-rtl d1-lint d1-bench d1-function

# RTL AND BENCH
d1-rtl: $(D1_DIR)/rtl/patched

$(D1_DIR)/rtl/patched: $(D0_RTL) $(D0_BENCH) eco/eco3.patch
	rm -rf $(D1_DIR)/rtl $(D1_DIR)/tb
	mkdir -p $(D1_DIR)
	cp -r $(D0_DIR)/rtl $(D0_DIR)/tb $(D1_DIR)/
	patch -s -p1 -d $(D1_DIR) < eco/eco3.patch
	touch $@

d1-lint: $(D1_DIR)/rtl/patched
	$(call lint_rtl,$(D1_RTL_FILES))

d1-bench: $(D1_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_d1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/d1-bench

d1-function: $(D1_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_d1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/d1-function

# SYNTHESIS
# D1's own netlist of the patched RTL is the reference that sign-off's
# equivalence check holds the ECO's final netlist to.
d1-synth: $(D1_DIR)/synth/btb.v

$(D1_DIR)/synth/btb.v: $(D1_DIR)/rtl/patched
	$(MAKE) --no-print-directory -f flow/flow.mk synth SYNTH_DIR=$(D1_DIR)/synth \
	  RTL_FILES='$(D1_RTL_FILES)' NUM_CORES=$(D0_CORES)

# METAL-ONLY ECO
# The spares are rewired on D0's final database under the d1 flow variant,
# and the stock flow's final report and GDS follow.
D1_RESULTS = $(FLOW_WORK)/results/asap7/btb/d1
D1_REPORTS = $(FLOW_WORK)/reports/asap7/btb/d1
D1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BTB_ROOT)/flow/config_d0.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(D0_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=d1

.PHONY: d1-synth d1-eco d1-final d1-equivalence d1-spares d1-picture

d1-eco: $(D1_RESULTS)/6_1_fill.odb

$(D1_RESULTS)/6_1_fill.odb: $(D0_ROUTED)/6_final.gds flow/d1_eco.tcl flow/eco_spares.tcl flow/routed_start.tcl $(SDC) | $(D1_DIR)/synth/btb.v
	rm -f $@
	$(D1_ORFS) ECO_START_ODB=$(abspath $(D0_ROUTED)/6_final.odb) RUN_SCRIPT=$(BTB_ROOT)/flow/d1_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco run > /dev/null
	test -f $@ || { tail -20 $(FLOW_WORK)/logs/asap7/btb/d1/6_eco.log; exit 1; }
	cat $(D1_REPORTS)/d1_eco_paths.rpt $(D1_REPORTS)/d1_eco_changes.rpt

d1-final: $(D1_RESULTS)/6_final.gds

$(D1_RESULTS)/6_final.gds: $(D1_RESULTS)/6_1_fill.odb flow/final_report.tcl
	cp $(D1_RESULTS)/6_1_fill.sdc $(D1_RESULTS)/6_final.sdc
	$(D1_ORFS) do-6_report do-gds

# EQUIVALENCE
d1-equivalence: $(D1_RESULTS)/6_final.gds
	$(call revision_equivalence,$(D1_RESULTS)/6_final.v,$(D1_DIR),equiv,$(D1_RTL_FILES))

# SPARES AFTER THE ECO
# The spares that the ECO took are listed with their new nets, and the rest
# must still be tied and open.
d1-spares: $(D1_RESULTS)/6_final.gds
	awk '{print $$1}' $(D1_REPORTS)/d1_eco_changes.rpt > $(D1_DIR)/used_spares.txt
	DEF=$(D1_RESULTS)/6_final.def USED_SPARES=$(D1_DIR)/used_spares.txt SPARES_CSV=$(D1_DIR)/spares.csv \
	  $(spare_cells) > $(D1_DIR)/spares.log 2>&1; status=$$?; grep -v '^\[INFO' $(D1_DIR)/spares.log; exit $$status

# PICTURE
d1-picture: $(D1_RESULTS)/6_final.gds scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(D1_RESULTS)/6_final.def PICTURE=runs/btb_d1_routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESOLUTION=0.29 openroad -no_init -no_splash -exit scripts/layout_picture.tcl

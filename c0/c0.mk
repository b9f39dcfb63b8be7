# SPEED GRADE C0
# C0 is revision B0's function at 937.5 ps, built afresh from synthesis in
# the same outline and with the same pins. Its RTL and bench are B0's,
# unchanged, in a copy of their own.
C0_DIR = build/c0
C0_RTL_FILES = $(addprefix $(C0_DIR)/,$(RTL_FILES))
C0_ROUTED = $(FLOW_WORK)/results/asap7/btb/c0
C0_RESULTS = $(FLOW_WORK)/results/asap7/btb/c0_eco
C0_REPORTS = $(FLOW_WORK)/reports/asap7/btb/c0
C0_ECO_REPORTS = $(FLOW_WORK)/reports/asap7/btb/c0_eco
C0_CORES ?= 4

# A revision built afresh at speed grade C0: its flow variant, settings file,
# folder and thread count
grade_c0_flow = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=$(1) \
  LAYOUT_CONFIG=$(BTB_ROOT)/flow/$(2) SYNTH_DIR=$(3)/synth \
  RTL_FILES='$(addprefix $(3)/,$(RTL_FILES))' NUM_CORES=$(4) speed_grade=c0

C0_FLOW = $(call grade_c0_flow,c0,config_c0.mk,$(C0_DIR),$(C0_CORES))

.PHONY: c0-rtl c0-lint c0-bench c0-function c0-synth c0-floorplan c0-place c0-cts c0-grt c0-route c0-eco c0-final \
  c0-equivalence c0-synth-equivalence c0-picture

# RTL AND BENCH
c0-rtl: $(C0_DIR)/rtl/patched

$(C0_DIR)/rtl/patched: $(B0_DIR)/rtl/patched
	rm -rf $(C0_DIR)/rtl $(C0_DIR)/tb
	mkdir -p $(C0_DIR)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $(C0_DIR)/
	diff -r $(B0_DIR)/rtl $(C0_DIR)/rtl
	diff -r $(B0_DIR)/tb $(C0_DIR)/tb
	touch $@

c0-lint: $(C0_DIR)/rtl/patched
	$(call lint_rtl,$(C0_RTL_FILES))

c0-bench: $(C0_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_c0.toml --only lock,design,bench --out $(SIGNOFF_OUT)/c0-bench

c0-function: $(C0_DIR)/rtl/patched
	$(SIGNOFF) run signoff/btb_c0.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/c0-function

# LAYOUT
# Each step is the A0 flow's, run under the c0 flow variant.
c0-synth: $(C0_DIR)/rtl/patched
	$(C0_FLOW) synth

c0-floorplan c0-place c0-cts c0-grt c0-route c0-picture: c0-%: $(C0_DIR)/rtl/patched
	$(C0_FLOW) $*

$(C0_ROUTED)/5_route.odb: $(C0_DIR)/rtl/patched
	$(C0_FLOW) route

# ROUTED ECO
# The last violations are mended on the routed database, under a flow
# variant of its own, and the stock flow's last steps add fill, the final
# report and the GDS there.
C0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BTB_ROOT)/flow/config_c0.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(C0_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=c0_eco

c0-eco: $(C0_RESULTS)/5_route.odb

$(C0_RESULTS)/5_route.odb: $(C0_ROUTED)/5_route.odb flow/c0_eco.tcl flow/routed_start.tcl flow/config_c0.mk $(SDC)
	rm -f $@
	$(C0_ORFS) ECO_START_ODB=$(abspath $<) RUN_SCRIPT=$(BTB_ROOT)/flow/c0_eco.tcl RUN_LOG_NAME_STEM=5_eco run > /dev/null
	test -f $@ || { tail -20 $(FLOW_WORK)/logs/asap7/btb/c0_eco/5_eco.log; exit 1; }
	cat $(C0_ECO_REPORTS)/c0_eco.rpt $(C0_ECO_REPORTS)/c0_eco_changes.rpt

c0-final: $(C0_RESULTS)/6_final.gds

$(C0_RESULTS)/6_final.gds: $(C0_RESULTS)/5_route.odb flow/final_report.tcl
	$(C0_ORFS) do-finish do-gds

# EQUIVALENCE
# A netlist of C0 against its RTL, as for the ECO revisions: the netlist and
# the folder of the run.
c0_equivalence = $(call revision_equivalence,$(1),$(C0_DIR),$(2),$(C0_RTL_FILES))

c0-synth-equivalence: c0-synth
	$(call c0_equivalence,$(C0_DIR)/synth/btb.v,equiv-synth)

c0-equivalence: $(C0_RESULTS)/6_final.gds
	$(call c0_equivalence,$(C0_RESULTS)/6_final.v,equiv)

# CONTINUOUS INTEGRATION
# C0's flow through placement, its constraints and taps, its placed netlist
# against its RTL, and its floorplan with pins and outline held to A0's.
C0_PLACED_DEF = $(C0_ROUTED)/3_place.def

.PHONY: c0-early c0-place-equivalence c0-check-floorplan

c0-early: c0-place
	$(SIGNOFF) run signoff/btb_c0.toml --early $(C0_PLACED_DEF) --out $(SIGNOFF_OUT)/c0-early

c0-place-equivalence: c0-place
	$(call c0_equivalence,$(C0_ROUTED)/3_place.v,equiv-placed)

c0-check-floorplan: c0-place $(PLACED_DEF)
	PIN_REFERENCE=$(PLACED_DEF) DEF=$(C0_PLACED_DEF) FLOW_CONFIG='flow/config.mk flow/config_c0.mk' \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

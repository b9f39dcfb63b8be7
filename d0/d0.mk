# REVISION D0
# D0 is speed grade C0 rebuilt from synthesis with spare cells in its base
# layers, under a flow variant of its own. Its RTL is C0's (B0's),
# unchanged; its bench is C0's with the region-search test added by a bench
# patch of its own.
D0_DIR = build/d0
D0_RTL_FILES = $(addprefix $(D0_DIR)/,$(RTL_FILES))
D0_CORES ?= 4

.PHONY: d0-rtl d0-lint d0-bench d0-function

# RTL AND BENCH
# The layout follows the RTL copy alone, so that a bench change rebuilds no
# layout.
D0_RTL = $(D0_DIR)/rtl/copied
D0_BENCH = $(D0_DIR)/tb/patched

d0-rtl: $(D0_RTL) $(D0_BENCH)

$(D0_RTL): $(C0_DIR)/rtl/patched
	rm -rf $(D0_DIR)/rtl
	mkdir -p $(D0_DIR)
	cp -r $(C0_DIR)/rtl $(D0_DIR)/
	rm $(D0_DIR)/rtl/patched
	diff -r $(C0_DIR)/rtl $(D0_DIR)/rtl -x patched
	touch $@

$(D0_BENCH): $(C0_DIR)/rtl/patched eco/region_search.patch
	rm -rf $(D0_DIR)/tb
	mkdir -p $(D0_DIR)
	cp -r $(C0_DIR)/tb $(D0_DIR)/
	patch -s -p1 -d $(D0_DIR) < eco/region_search.patch
	touch $@

d0-lint: $(D0_RTL)
	$(call lint_rtl,$(D0_RTL_FILES))

d0-bench: d0-rtl
	$(SIGNOFF) run signoff/btb_d0.toml --only lock,design,bench --out $(SIGNOFF_OUT)/d0-bench

d0-function: d0-rtl
	$(SIGNOFF) run signoff/btb_d0.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/d0-function

# LAYOUT
# Each step is C0's, under the d0 flow variant and its own settings.
D0_ROUTED = $(FLOW_WORK)/results/asap7/btb/d0
D0_REPORTS = $(FLOW_WORK)/reports/asap7/btb/d0
D0_PLACED_DEF = $(D0_ROUTED)/3_place.def

D0_FLOW = $(call grade_c0_flow,d0,config_d0.mk,$(D0_DIR),$(D0_CORES))

.PHONY: d0-synth d0-floorplan d0-place d0-cts d0-grt d0-route d0-final d0-picture

d0-synth: $(D0_RTL)
	$(D0_FLOW) synth

d0-floorplan d0-place d0-cts d0-grt d0-route d0-final d0-picture: d0-%: $(D0_RTL)
	$(D0_FLOW) $*

$(D0_PLACED_DEF): $(D0_RTL)
	$(D0_FLOW) place

$(D0_ROUTED)/6_final.gds: $(D0_RTL)
	$(D0_FLOW) final

# EQUIVALENCE
# Synthesized, placed and final netlists against D0's RTL by the flow's own
# rule, with the spare cells in the placed and final ones.
d0_equivalence = $(call revision_equivalence,$(1),$(D0_DIR),$(2),$(D0_RTL_FILES))

.PHONY: d0-synth-equivalence d0-place-equivalence d0-equivalence d0-early d0-check-floorplan

d0-synth-equivalence: d0-synth
	$(call d0_equivalence,$(D0_DIR)/synth/btb.v,equiv-synth)

d0-place-equivalence: d0-place
	$(call d0_equivalence,$(D0_PLACED_DEF:.def=.v),equiv-placed)

d0-equivalence: $(D0_ROUTED)/6_final.gds
	$(call d0_equivalence,$(D0_ROUTED)/6_final.v,equiv)

# CONSTRAINTS, TAPS AND FLOORPLAN ON THE PLACED DESIGN
d0-early: d0-place
	$(SIGNOFF) run signoff/btb_d0.toml --early $(D0_PLACED_DEF) --out $(SIGNOFF_OUT)/d0-early

d0-check-floorplan: d0-place $(PLACED_DEF)
	PIN_REFERENCE=$(PLACED_DEF) DEF=$(D0_PLACED_DEF) FLOW_CONFIG='flow/config.mk flow/config_c0.mk flow/config_d0.mk' \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

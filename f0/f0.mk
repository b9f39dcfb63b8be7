# REVISION F0
# F0 is a derivative of E0 for a cost-down die: each table in one 128x64
# register file, 64 region entries, at speed grade C0's clock and port
# budgets. f0/f0.patch changes a copy of D1's patched RTL and bench, which
# is E0's copy without its port fixes.
F0_DIR = build/f0
F0_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("f0/design.json"))["files"]))')
F0_RTL_FILES = $(F0_RTL_LIST)
F0_CORES ?= 4
F0_TABLE = fakeregfile_128x64

.PHONY: f0-rtl f0-lint f0-bench f0-function

# RTL AND BENCH
F0_RTL = $(F0_DIR)/rtl/patched

f0-rtl: $(F0_RTL)

$(F0_RTL): $(D1_DIR)/rtl/patched f0/f0.patch
	rm -rf $(F0_DIR)/rtl $(F0_DIR)/tb
	mkdir -p $(F0_DIR)
	cp -r $(D1_DIR)/rtl $(D1_DIR)/tb $(F0_DIR)/
	rm $(F0_DIR)/rtl/copied $(F0_DIR)/rtl/patched
	patch -s -p1 -d $(F0_DIR) < f0/f0.patch
	touch $@

f0-lint: $(F0_RTL)
	verilator --lint-only -Wall --top-module btb macros/$(F0_TABLE).v macros/fakeregfile_32x46.v \
	  tb/ICGx1_ASAP7_75t_L.sv $(F0_RTL_FILES)

f0-bench: $(F0_RTL)
	$(SIGNOFF) run signoff/btb_f0.toml --only lock,design,bench --out $(SIGNOFF_OUT)/f0-bench

f0-function: $(F0_RTL)
	$(SIGNOFF) run signoff/btb_f0.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/f0-function

# LAYOUT
# E0's steps under the f0 flow variant, with the register file as the table
# macro.
F0_RESULTS = $(FLOW_WORK)/results/asap7/btb/f0
F0_REPORTS = $(FLOW_WORK)/reports/asap7/btb/f0
F0_LOGS = $(FLOW_WORK)/logs/asap7/btb/f0
F0_PLACED_DEF = $(F0_RESULTS)/3_place.def

F0_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=f0 LAYOUT_CONFIG=$(BTB_ROOT)/flow/config_f0.mk \
  SYNTH_DIR=$(F0_DIR)/synth RTL_FILES='$(F0_RTL_FILES)' NUM_CORES=$(F0_CORES) speed_grade=c0 TABLE_MACRO=$(F0_TABLE)

.PHONY: f0-synth f0-floorplan f0-place f0-cts f0-grt f0-route f0-final f0-picture

f0-synth: $(F0_RTL)
	$(F0_FLOW) synth

f0-floorplan f0-place f0-cts f0-grt f0-route f0-final: f0-%: $(F0_RTL)
	$(F0_FLOW) $*

f0-picture: $(F0_RESULTS)/6_final.gds scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(F0_RESULTS)/6_final.def PICTURE=runs/btb_f0_routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESOLUTION=0.2 openroad -no_init -no_splash -exit scripts/layout_picture.tcl

$(F0_PLACED_DEF): $(F0_RTL)
	$(F0_FLOW) place

$(F0_RESULTS)/6_final.gds: $(F0_RTL)
	$(F0_FLOW) final

# EQUIVALENCE
f0_equivalence = $(call revision_equivalence,$(1),$(F0_DIR),$(2),$(F0_RTL_FILES)) TABLE_MACRO=$(F0_TABLE)

.PHONY: f0-synth-equivalence f0-place-equivalence f0-equivalence f0-early

f0-synth-equivalence: f0-synth
	$(call f0_equivalence,$(F0_DIR)/synth/btb.v,equiv-synth)

f0-place-equivalence: f0-place
	$(call f0_equivalence,$(F0_PLACED_DEF:.def=.v),equiv-placed)

f0-equivalence: $(F0_RESULTS)/6_final.gds
	$(call f0_equivalence,$(F0_RESULTS)/6_final.v,equiv)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
f0-early: f0-place
	$(SIGNOFF) run signoff/btb_f0.toml --early $(F0_PLACED_DEF) --out $(SIGNOFF_OUT)/f0-early

# SPARE CELLS
# D0's rules on F0's placed and final layouts, with the reach held on both.
.PHONY: f0-spares f0-spares-placed f0-bumps

f0-spares: $(F0_RESULTS)/6_final.gds
	$(call revision_spares,$(F0_RESULTS)/6_final.def,$(F0_DIR),SPARES_CSV=$(F0_DIR)/spares.csv SPARE_REACH=$(SPARE_REACH),spares)

f0-spares-placed: $(F0_PLACED_DEF)
	$(call revision_spares,$<,$(F0_DIR),CLOCK_ROOT=1 SPARE_REACH=$(SPARE_REACH),spares_placed)

# BUMP PLAN
f0-bumps: $(F0_PLACED_DEF)
	$(call revision_bumps,signoff/btb_f0_bumps.toml,$(F0_DIR),$(F0_PLACED_DEF))

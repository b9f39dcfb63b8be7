# REVISION F1
# F1 bounds the write queue's wait under F0's same-word rule, and carries the
# fixes of the restart credit, the core access response and the region
# replacement. f1/f1.patch changes a copy of F0's RTL and bench, then
# f1/port_fixes.patch and f1/port_mends.patch apply in turn. Each is a diff
# of two copies of rtl/ and tb/ (diff -ru a b, the dates cut from the file
# lines), taken from the copy after the patches before it.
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

# LAYOUT
# F1 is built from synthesis on F0's die: F0's steps under the f1 flow
# variant, with F0's core box held (flow/config_f1.mk), so that the outline,
# pins, bumps and macro places stay F0's. The region replacement mend adds
# some 700 cells to the region table, far more than F0's spare cells could
# give a metal-only ECO.
F1_RESULTS = $(FLOW_WORK)/results/asap7/btb/f1
F1_REPORTS = $(FLOW_WORK)/reports/asap7/btb/f1
F1_LOGS = $(FLOW_WORK)/logs/asap7/btb/f1
F1_PLACED_DEF = $(F1_RESULTS)/3_place.def

F1_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=f1 LAYOUT_CONFIG=$(BTB_ROOT)/flow/config_f1.mk \
  SYNTH_DIR=$(F1_DIR)/synth RTL_FILES='$(F1_RTL_FILES)' NUM_CORES=$(F0_CORES) speed_grade=c0 TABLE_MACRO=$(F0_TABLE)

.PHONY: f1-synth f1-floorplan f1-place f1-cts f1-grt f1-route f1-final f1-picture

f1-synth: $(F1_RTL)
	$(F1_FLOW) synth

f1-floorplan f1-place f1-cts f1-grt f1-route f1-final: f1-%: $(F1_RTL)
	$(F1_FLOW) $*

f1-picture: $(F1_RESULTS)/6_final.gds scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(F1_RESULTS)/6_final.def PICTURE=runs/btb_f1_routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESOLUTION=0.2 openroad -no_init -no_splash -exit scripts/layout_picture.tcl

$(F1_PLACED_DEF): $(F1_RTL)
	$(F1_FLOW) place

$(F1_RESULTS)/6_final.gds: $(F1_RTL)
	$(F1_FLOW) final

# EQUIVALENCE
f1_equivalence = $(call revision_equivalence,$(1),$(F1_DIR),$(2),$(F1_RTL_FILES)) TABLE_MACRO=$(F0_TABLE)

.PHONY: f1-synth-equivalence f1-place-equivalence f1-equivalence f1-early

f1-synth-equivalence: f1-synth
	$(call f1_equivalence,$(F1_DIR)/synth/btb.v,equiv-synth)

f1-place-equivalence: f1-place
	$(call f1_equivalence,$(F1_PLACED_DEF:.def=.v),equiv-placed)

f1-equivalence: $(F1_RESULTS)/6_final.gds
	$(call f1_equivalence,$(F1_RESULTS)/6_final.v,equiv)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
f1-early: f1-place
	$(SIGNOFF) run signoff/btb_f1.toml --early $(F1_PLACED_DEF) --out $(SIGNOFF_OUT)/f1-early

# FLOORPLAN CHECK
# F0's figures and A0's pin order, with the outline, every pin and every
# macro held to F0's placed layout.
F1_SETTINGS = $(F0_SETTINGS) flow/config_f1.mk

.PHONY: f1-check-floorplan

f1-check-floorplan: $(F1_PLACED_DEF) $(F0_PLACED_DEF) $(PLACED_DEF)
	FIGURES=f0 ORDER_REFERENCE=$(PLACED_DEF) PIN_REFERENCE=$(F0_PLACED_DEF) MACRO_REFERENCE=$(F0_PLACED_DEF) \
	  DEF=$(F1_PLACED_DEF) FLOW_CONFIG='$(F1_SETTINGS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# SPARE CELLS
# D0's rules on F1's placed and final layouts, with the reach held on both.
.PHONY: f1-spares f1-spares-placed f1-bumps

f1-spares: $(F1_RESULTS)/6_final.gds
	$(call revision_spares,$(F1_RESULTS)/6_final.def,$(F1_DIR),SPARES_CSV=$(F1_DIR)/spares.csv SPARE_REACH=$(SPARE_REACH),spares)

f1-spares-placed: $(F1_PLACED_DEF)
	$(call revision_spares,$<,$(F1_DIR),CLOCK_ROOT=1 SPARE_REACH=$(SPARE_REACH),spares_placed)

# BUMP PLAN
# F1 keeps F0's die, so F0's plan must still come from the generator.
f1-bumps: $(F1_PLACED_DEF)
	$(call revision_bumps,signoff/btb_f0_bumps.toml,$(F1_DIR),$(F1_PLACED_DEF))

# CLOCK TREE BY LEVEL, GATE AND WIRE
# A report with no verdict of its own, on E0's and F0's final layouts.
.PHONY: clock-split-e0 clock-split-f0

clock-split-e0 clock-split-f0: clock-split-%:
	PLATFORM_DIR=$(PLATFORM_DIR) LABEL=$* NETLIST=$(FLOW_WORK)/results/asap7/btb/$*/6_final.v \
	  SPEF=$(FLOW_WORK)/results/asap7/btb/$*/6_final.spef SDC=$(FLOW_WORK)/results/asap7/btb/$*/6_final.sdc \
	  sta -no_init -no_splash -exit scripts/clock_split.tcl | grep '^$*:'

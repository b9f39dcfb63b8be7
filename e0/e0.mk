# REVISION E0
# E0 is the area-recovery base: D1's function, with CTRL.ALT_DISABLE written
# into a copy of the RTL rather than wired from spares, rebuilt from
# synthesis with D0's spare cells at speed grade C0's clock and port budgets,
# in an L whose bounding box is at most 23,680 um2. It also carries fixes to
# the restart credit, the slot plan order, the APB response across a core
# reset and region replacement.
E0_DIR = build/e0
E0_RTL_FILES = $(addprefix $(E0_DIR)/,$(RTL_FILES))
E0_CORES ?= 4

.PHONY: e0-rtl e0-lint e0-bench e0-function

# RTL AND BENCH
# e0/port_fixes.patch changes a copy of D1's patched RTL and bench
# (eco/eco3.patch on D0's copy, with eco/region_search.patch in the bench).
# The patch is `diff -ru a b` of that copy (a) and the changed one (b), run
# beside both, with the dates cut from its --- and +++ lines.
E0_RTL = $(E0_DIR)/rtl/patched

e0-rtl: $(E0_RTL)

$(E0_RTL): $(D1_DIR)/rtl/patched e0/port_fixes.patch e0/port_mends.patch
	rm -rf $(E0_DIR)/rtl $(E0_DIR)/tb
	mkdir -p $(E0_DIR)
	cp -r $(D1_DIR)/rtl $(D1_DIR)/tb $(E0_DIR)/
	rm $(E0_DIR)/rtl/copied $(E0_DIR)/rtl/patched
	patch -s -p1 -d $(E0_DIR) < e0/port_fixes.patch
	patch -s -p1 -d $(E0_DIR) < e0/port_mends.patch
	touch $@

e0-lint: $(E0_RTL)
	$(call lint_rtl,$(E0_RTL_FILES))

e0-bench: $(E0_RTL)
	$(SIGNOFF) run signoff/btb_e0.toml --only lock,design,bench --out $(SIGNOFF_OUT)/e0-bench

e0-function: $(E0_RTL)
	$(SIGNOFF) run signoff/btb_e0.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/e0-function

# LAYOUT
# Each step is D0's, under the e0 flow variant and its own settings.
E0_RESULTS = $(FLOW_WORK)/results/asap7/btb/e0
E0_REPORTS = $(FLOW_WORK)/reports/asap7/btb/e0
E0_PLACED_DEF = $(E0_RESULTS)/3_place.def

E0_FLOW = $(call grade_c0_flow,e0,config_e0.mk,$(E0_DIR),$(E0_CORES))

.PHONY: e0-synth e0-floorplan e0-place e0-cts e0-grt e0-route e0-final e0-picture

e0-synth: $(E0_RTL)
	$(E0_FLOW) synth

e0-floorplan e0-place e0-cts e0-grt e0-route e0-final: e0-%: $(E0_RTL)
	$(E0_FLOW) $*

# PICTURE
e0-picture: $(E0_RESULTS)/6_final.gds scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(E0_RESULTS)/6_final.def PICTURE=runs/btb_e0_routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESOLUTION=0.29 openroad -no_init -no_splash -exit scripts/layout_picture.tcl

$(E0_PLACED_DEF): $(E0_RTL)
	$(E0_FLOW) place

$(E0_RESULTS)/6_final.gds: $(E0_RTL)
	$(E0_FLOW) final

# EQUIVALENCE
# Synthesized, placed and final netlists against E0's RTL by the flow's own
# rule, with the spare cells in the placed and final ones.
e0_equivalence = $(call revision_equivalence,$(1),$(E0_DIR),$(2),$(E0_RTL_FILES))

.PHONY: e0-synth-equivalence e0-place-equivalence e0-equivalence e0-early

e0-synth-equivalence: e0-synth
	$(call e0_equivalence,$(E0_DIR)/synth/btb.v,equiv-synth)

e0-place-equivalence: e0-place
	$(call e0_equivalence,$(E0_PLACED_DEF:.def=.v),equiv-placed)

e0-equivalence: $(E0_RESULTS)/6_final.gds
	$(call e0_equivalence,$(E0_RESULTS)/6_final.v,equiv)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
e0-early: e0-place
	$(SIGNOFF) run signoff/btb_e0.toml --early $(E0_PLACED_DEF) --out $(SIGNOFF_OUT)/e0-early

# SPARE CELLS
# D0's rules on E0's placed and final layouts, with the reach held on both.
# The failing cases stay D0's.

.PHONY: e0-spares e0-spares-placed

e0-spares: $(E0_RESULTS)/6_final.gds
	$(call revision_spares,$(E0_RESULTS)/6_final.def,$(E0_DIR),SPARES_CSV=$(E0_DIR)/spares.csv SPARE_REACH=$(SPARE_REACH),spares)

e0-spares-placed: $(E0_PLACED_DEF)
	$(call revision_spares,$<,$(E0_DIR),CLOCK_ROOT=1 SPARE_REACH=$(SPARE_REACH),spares_placed)

# BUMP PLAN
# The committed plan (1) must be what scripts/bump_plan.py gives for the die
# of the placed layout (3), and the comparison must fail on the plan of
# another origin. The files go to the revision's folder (2).
die_corners = $(shell python3 -c 'import re, sys; \
  area = re.search(r"^DIEAREA ([^;]*);", open(sys.argv[1]).read(), re.M).group(1); \
  numbers = [int(word) / 1000 for word in area.replace("(", " ").replace(")", " ").split()]; \
  xs, ys = sorted(set(numbers[0::2])), sorted(set(numbers[1::2])); \
  print(xs[2], ys[2], xs[1], ys[1])' $(1))

define revision_bumps
mkdir -p $(2)
tail -n +5 $(1) > $(2)/bumps_committed.toml
python3 scripts/bump_plan.py --die $(call die_corners,$(3)) --origin 17 13 > $(2)/bumps.toml
diff $(2)/bumps_committed.toml $(2)/bumps.toml
python3 scripts/bump_plan.py --die $(call die_corners,$(3)) --origin 17 17 > $(2)/bumps_other.toml
! diff -q $(2)/bumps_committed.toml $(2)/bumps_other.toml
endef

.PHONY: e0-bumps

e0-bumps: $(E0_PLACED_DEF)
	$(call revision_bumps,signoff/btb_e0_bumps.toml,$(E0_DIR),$(E0_PLACED_DEF))

# WORST PATHS ON THE HAND-OFF VIEWS
# The worst setup and hold paths of each mode, and at SS those of S3a and of
# the table write enables, are timed on the views of D1 (D0's layout), E0,
# F0 and F1, which make handoff writes and reads back against sign-off, one
# mode and corner a session.
.PHONY: stage-slack-d1 stage-slack-e0 stage-slack-f0 stage-slack-f1

stage-slack-d1 stage-slack-e0 stage-slack-f0 stage-slack-f1: stage-slack-%:
	test -f $(HANDOFF_DIR)/$*/btb_ss.spef
	for run in func:SS func:FF shift:SS shift:FF; do \
	  MODE=$${run%:*} CORNER=$${run#*:} VIEWS=$(HANDOFF_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -no_splash -exit scripts/stage_slack.tcl || exit 1; \
	done

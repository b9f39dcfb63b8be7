include tools/handoff.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_REVISIONS ?= a0 b0 c0 d1 e0 f0 f1
HANDOFF_A0_RESULTS ?= $(FLOW_WORK)/results/asap7/btb/base
HANDOFF_B0_RESULTS ?= $(FLOW_WORK)/results/asap7/btb/b0
HANDOFF_C0_RESULTS ?= $(C0_RESULTS)
HANDOFF_A0_SIGNOFF ?= $(SIGNOFF_OUT)/a0
HANDOFF_B0_SIGNOFF ?= $(SIGNOFF_OUT)/b0
HANDOFF_C0_SIGNOFF ?= $(SIGNOFF_OUT)/c0
HANDOFF_D1_RESULTS ?= $(D1_RESULTS)
HANDOFF_D1_SIGNOFF ?= $(SIGNOFF_OUT)/d1
HANDOFF_E0_RESULTS ?= $(E0_RESULTS)
HANDOFF_E0_SIGNOFF ?= $(SIGNOFF_OUT)/e0
HANDOFF_F0_RESULTS ?= $(F0_RESULTS)
HANDOFF_F0_SIGNOFF ?= $(SIGNOFF_OUT)/f0
HANDOFF_F1_RESULTS ?= $(F1_RESULTS)
HANDOFF_F1_SIGNOFF ?= $(SIGNOFF_OUT)/f1
HANDOFF_CORES ?= 4
HANDOFF_SPARES = $(filter d1 e0 f0 f1,$(HANDOFF_REVISIONS))
HANDOFF_SDC = $(HANDOFF_DIR)/btb_views.sdc
HANDOFF_SCENES = func_ss func_tt func_ff shift_ss shift_tt shift_ff

.PHONY: handoff handoff-a0 handoff-b0 handoff-c0 handoff-d1 handoff-e0 handoff-f0 handoff-f1 handoff-spares \
  handoff-check-bad

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(if $(HANDOFF_SPARES),handoff-spares)

# SPARE CELLS
# The lists of spare cells of D1, with the used ones and their new nets, and
# those of E0, F0 and F1 go with their views. Each list stands in its
# revision's folder.
handoff-spares: $(addprefix handoff-,$(HANDOFF_SPARES)) $(addsuffix -spares,$(HANDOFF_SPARES))
	$(foreach revision,$(HANDOFF_SPARES),cp build/$(revision)/spares.csv $(HANDOFF_DIR)/$(revision)/spares.csv &&) true

# REVISIONS
handoff-a0: HANDOFF_RESULTS = $(HANDOFF_A0_RESULTS)
handoff-a0: HANDOFF_SIGNOFF = $(HANDOFF_A0_SIGNOFF)
handoff-a0: HANDOFF_ECO1_IN = 0
handoff-a0: HANDOFF_GRADE = base

handoff-b0: HANDOFF_RESULTS = $(HANDOFF_B0_RESULTS)
handoff-b0: HANDOFF_SIGNOFF = $(HANDOFF_B0_SIGNOFF)
handoff-b0: HANDOFF_ECO1_IN = 1
handoff-b0: HANDOFF_GRADE = base

handoff-c0: HANDOFF_RESULTS = $(HANDOFF_C0_RESULTS)
handoff-c0: HANDOFF_SIGNOFF = $(HANDOFF_C0_SIGNOFF)
handoff-c0: HANDOFF_ECO1_IN = 1
handoff-c0: HANDOFF_GRADE = c0

handoff-d1: HANDOFF_RESULTS = $(HANDOFF_D1_RESULTS)
handoff-d1: HANDOFF_SIGNOFF = $(HANDOFF_D1_SIGNOFF)
handoff-d1: HANDOFF_ECO1_IN = 1
handoff-d1: HANDOFF_GRADE = c0

handoff-e0: HANDOFF_RESULTS = $(HANDOFF_E0_RESULTS)
handoff-e0: HANDOFF_SIGNOFF = $(HANDOFF_E0_SIGNOFF)
handoff-e0: HANDOFF_ECO1_IN = 1
handoff-e0: HANDOFF_GRADE = c0

handoff-f0: HANDOFF_RESULTS = $(HANDOFF_F0_RESULTS)
handoff-f0: HANDOFF_SIGNOFF = $(HANDOFF_F0_SIGNOFF)
handoff-f0: HANDOFF_ECO1_IN = 1
handoff-f0: HANDOFF_GRADE = c0

handoff-f1: HANDOFF_RESULTS = $(HANDOFF_F1_RESULTS)
handoff-f1: HANDOFF_SIGNOFF = $(HANDOFF_F1_SIGNOFF)
handoff-f1: HANDOFF_ECO1_IN = 1
handoff-f1: HANDOFF_GRADE = c0

# CONSTRAINTS OF THE TIMING VIEWS
# The timing model would count the port driving cell into every arc, so the
# views are written from a copy of the constraints without it.
$(HANDOFF_SDC): $(SDC)
	mkdir -p $(@D)
	grep -q '^[[:space:]]*set_driving_cell' $(SDC)
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC) > $@

# VIEWS
# The layout results are only read, never rebuilt from here. Every view is
# written again from the routed database of the revision and read back, and
# any view that is missing or unreadable fails the target. The parasitics
# and the constraints of each mode and corner are written by OpenROAD from
# the DEF, as sign-off reads the layout, and the parasitics come first
# because every later view uses them.
handoff-a0 handoff-b0 handoff-c0 handoff-d1 handoff-e0 handoff-f0 handoff-f1: handoff-%: $(HANDOFF_SDC) flow/handoff.tcl scripts/check_handoff.tcl
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/logs
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/btb.gds
	for view in parasitics $(HANDOFF_SCENES); do \
	  $(call handoff_env,$$view) openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$*/logs/$$view.log 2>&1 \
	    && ! $(call warnings,$(HANDOFF_DIR)/$*/logs/$$view.log) \
	    || { tail -20 $(HANDOFF_DIR)/$*/logs/$$view.log; exit 1; }; \
	done
	for view in ss tt ff layout; do \
	  $(call handoff_env,$$view) $(ROUTER_EXE) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$*/logs/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$*/logs/$$view.log; exit 1; }; \
	  $(call unmatched_in_router,$(HANDOFF_DIR)/$*/logs/$$view.log) || exit 1; \
	done
	cmp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/btb.gds
	$(call handoff_check,abstract,openroad -no_init -no_splash -threads $(HANDOFF_CORES),abstract,warnings)
	$(call handoff_check,abstract,$(ROUTER_EXE) -threads $(HANDOFF_CORES),abstract_router,router_warnings)
	$(call handoff_check,physical,openroad -no_init -no_splash -threads $(HANDOFF_CORES),physical,warnings)
	failed=0; \
	for scene in $(HANDOFF_SCENES); do \
	  HANDOFF_MODE=$${scene%_*} HANDOFF_CORNER=$${scene#*_} \
	    $(call handoff_check,timing,sta -no_init -no_splash -threads $(HANDOFF_CORES),timing_$$scene,warnings) \
	    || failed=1; \
	done; \
	grep -h '^btb' $(HANDOFF_DIR)/$*/logs/check_*.log | sort -u; \
	exit $$failed

handoff_env = env PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(HANDOFF_CORES) HANDOFF_VIEW=$(1) \
  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def \
  HANDOFF_OUT=$(HANDOFF_DIR)/$* HANDOFF_SDC=$(HANDOFF_SDC) SDC_FILE=$(SDC) \
  HANDOFF_ECO1_IN=$(HANDOFF_ECO1_IN) HANDOFF_GRADE=$(HANDOFF_GRADE)

# One read-back check: the part of the check script, the program that runs
# it, the name of its log and the function that finds warnings in the log.
# A warning fails the check as a fault does. The timing part compares the
# slack with the sign-off run of the same layout.
warnings = grep -H -i -E '^(\[)?(warning|error)' $(1)

handoff_check = env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_VIEWS=$(HANDOFF_DIR)/$* HANDOFF_CHECK=$(1) \
  HANDOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def \
  $(2) -exit scripts/check_handoff.tcl > $(HANDOFF_DIR)/$*/logs/check_$(3).log 2>&1 \
  && ! $(call $(4),$(HANDOFF_DIR)/$*/logs/check_$(3).log) \
  || { tail -20 $(HANDOFF_DIR)/$*/logs/check_$(3).log; false; }

# FAILING CASES
# The comparison with sign-off must fail on B0's functional constraints at SS
# without their derates, on a missing sign-off report and on A0's report,
# which is of another layout.
HANDOFF_BAD = $(HANDOFF_DIR)/check-bad

handoff_bad = env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_VIEWS=$(HANDOFF_BAD) HANDOFF_CHECK=timing \
  HANDOFF_CORNER=ss HANDOFF_MODE=func HANDOFF_REPORT=$(1) HANDOFF_DEF=$(HANDOFF_B0_RESULTS)/6_final.def \
  sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit scripts/check_handoff.tcl > $(HANDOFF_BAD)/$(2).log 2>&1

handoff-check-bad: handoff-b0
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(HANDOFF_DIR)/b0/btb.v) $(abspath $(HANDOFF_DIR)/b0/btb_ss.spef) $(HANDOFF_BAD)/
	grep -q '^set_timing_derate' $(HANDOFF_DIR)/b0/btb_func_ss.sdc
	sed -f tests/cases/handoff_no_derates.sed $(HANDOFF_DIR)/b0/btb_func_ss.sdc > $(HANDOFF_BAD)/btb_func_ss.sdc
	! grep -q 'set_timing_derate' $(HANDOFF_BAD)/btb_func_ss.sdc
	! $(call handoff_bad,$(HANDOFF_B0_SIGNOFF)/report.json,no_derates)
	grep 'FAIL setup slack of func SS' $(HANDOFF_BAD)/no_derates.log
	! $(call handoff_bad,$(HANDOFF_BAD)/report.json,no_report)
	grep 'FAIL no sign-off report' $(HANDOFF_BAD)/no_report.log
	! $(call handoff_bad,$(HANDOFF_A0_SIGNOFF)/report.json,other_layout)
	grep 'FAIL .* is not a sign-off of' $(HANDOFF_BAD)/other_layout.log

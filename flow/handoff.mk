include tools/handoff.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_A0_RESULTS ?= $(FLOW_WORK)/results/asap7/btb/base
HANDOFF_B0_RESULTS ?= $(FLOW_WORK)/results/asap7/btb/b0
HANDOFF_CORES ?= 4
HANDOFF_SDC = $(HANDOFF_DIR)/btb_views.sdc
HANDOFF_VIEWS = ss tt ff func shift layout

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

handoff-a0: HANDOFF_RESULTS = $(HANDOFF_A0_RESULTS)
handoff-a0: HANDOFF_ECO1_IN = 0
handoff-b0: HANDOFF_RESULTS = $(HANDOFF_B0_RESULTS)
handoff-b0: HANDOFF_ECO1_IN = 1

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
# any view that is missing or unreadable fails the target.
handoff-a0 handoff-b0: handoff-%: $(HANDOFF_SDC) flow/handoff.tcl scripts/check_handoff.tcl
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/logs
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/btb.gds
	for view in $(HANDOFF_VIEWS); do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(HANDOFF_CORES) HANDOFF_VIEW=$$view \
	    HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$* HANDOFF_SDC=$(HANDOFF_SDC) \
	    SDC_FILE=$(SDC) HANDOFF_ECO1_IN=$(HANDOFF_ECO1_IN) \
	    $(ROUTER_EXE) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$*/logs/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$*/logs/$$view.log; exit 1; }; \
	  $(call unmatched_in_router,$(HANDOFF_DIR)/$*/logs/$$view.log) || exit 1; \
	done
	cmp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/btb.gds
	$(call handoff_check,abstract,openroad -no_init -no_splash,abstract,warnings)
	$(call handoff_check,abstract,$(ROUTER_EXE),abstract_router,router_warnings)
	$(call handoff_check,physical,openroad -no_init -no_splash,physical,warnings)
	for pair in ss_func tt_func ff_func ss_shift ff_shift; do \
	  HANDOFF_CORNER=$${pair%_*} HANDOFF_MODE=$${pair#*_} \
	    $(call handoff_check,timing,sta -no_init -no_splash,timing_$$pair,warnings); \
	done
	grep -h '^btb' $(HANDOFF_DIR)/$*/logs/check_*.log | sort -u

# One read-back check: the part of the check script, the program that runs
# it, the name of its log and the function that finds warnings in the log.
# A warning fails the check as a fault does.
warnings = grep -H -i -E '^(\[)?(warning|error)' $(1)

handoff_check = env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_VIEWS=$(HANDOFF_DIR)/$* HANDOFF_CHECK=$(1) \
  $(2) -exit scripts/check_handoff.tcl > $(HANDOFF_DIR)/$*/logs/check_$(3).log 2>&1 \
  && ! $(call $(4),$(HANDOFF_DIR)/$*/logs/check_$(3).log) \
  || { tail -20 $(HANDOFF_DIR)/$*/logs/check_$(3).log; exit 1; }

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/btb.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include tools/sim.mk
include eco/eco.mk
include c0/c0.mk
include d0/d0.mk
include d0/spares.mk
include d1/d1.mk
include d1/masks.mk
include signoff/signoff.mk
include flow/handoff.mk
include flow/zone_gcells.mk

.PHONY: bench function early ci clean

# FUNCTION
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
CI_CHECKS = function place equivalence early check-floorplan check-vt check-scripts sim-xcheck sim-xcheck-bad \
  sim-meta sim-meta-bad sim-region-bad c0-place c0-early c0-place-equivalence c0-check-floorplan \
  d0-place d0-early d0-place-equivalence d0-check-floorplan d0-spares-placed d0-spares-bad d0-function d1-function

ci:
	scripts/run_checks.sh $(CI_CHECKS)

clean:
	rm -rf build/synth build/flow build/signoff build/sim build/handoff build/eco1 build/b0 build/c0 build/d0 build/d1

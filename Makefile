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
include e0/e0.mk
include e0/checks.mk
include f0/f0.mk
include f0/checks.mk
include f1/f1.mk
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
# The RTL copies and the placements of A0 and F0, which later groups read, are
# made first. The groups then run side by side, each in turn within itself.
CI_FIRST = place c0-rtl d0-rtl d1-rtl e0-rtl f0-rtl f1-rtl f0-place
CI_GROUPS = \
  "function sim-xcheck sim-xcheck-bad sim-meta sim-meta-bad sim-region-bad" \
  "equivalence early check-floorplan check-vt check-scripts c0-place c0-early c0-place-equivalence c0-check-floorplan" \
  "d0-place d0-early d0-place-equivalence d0-check-floorplan d0-spares-placed d0-spares-bad d0-function" \
  "e0-place e0-early e0-place-equivalence e0-check-floorplan e0-check-floorplan-bad e0-spares-placed e0-bumps" \
  "f0-place f0-early f0-place-equivalence f0-check-floorplan f0-check-floorplan-bad f0-spares-placed f0-bumps \
    sim-register-file sim-register-file-bad" \
  "d1-function e0-function sim-e0-port-faults-bad sim-e0-port-mends-bad sim-e0-answer-hold" \
  "f0-function" \
  "f1-lint f1-function sim-f1-bound-bad sim-f1-port-bad sim-f1-port-mends-bad sim-f1-answer-hold" \
  "f1-place f1-early f1-place-equivalence f1-check-floorplan f1-spares-placed f1-bumps"

ci:
	scripts/run_checks.sh $(CI_FIRST)
	scripts/run_groups.sh $(CI_GROUPS)

clean:
	rm -rf build/synth build/flow build/signoff build/sim build/handoff build/eco1 build/b0 build/c0 build/d0 build/d1 build/e0 build/f0 build/f1

SIGNOFF_FULL = $(SIGNOFF_OUT)/full
SIGNOFF_CHECKS = signoff-run check-floorplan-final check-vt-final sim-xcheck sim-scan sim-scan-bad bench-figures

.PHONY: signoff signoff-run bench-figures check-floorplan-final check-vt-final

# WHOLE SIGN-OFF
# The layout is rebuilt to GDS first. Every check after the sign-off command
# runs even where an earlier one failed, and the target fails if any did.
signoff:
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

# After a change that moves the recorded figures, give SIGNOFF_RECORD=--record
# and commit runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_FULL)

# PROJECT CHECKS ON THE FINAL LAYOUT
check-floorplan-final: $(FINAL_DEF)
	DEF=$(FINAL_DEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-vt-final: $(FINAL_DEF)
	python3 scripts/check_vt.py $(FINAL_DEF)

# The throughput and latency that the testbench measured in the whole run
bench-figures:
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  names = ["bench_lookup_rate_pct", "bench_latency_cycles"]; \
	  [print(name, figures[name]) for name in names]' $(SIGNOFF_FULL)/report.json

# MASK CHANGES OF D1
# The comparison is a report with no verdict of its own. It fails only when
# it cannot run.
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
mask_changes = $(MASKS_PYTHON) scripts/mask_changes.py --platform $(PLATFORM_DIR) --threads 4

.PHONY: d1-masks d1-masks-bad

d1-masks: $(D1_DIR)/mask_changes.csv

$(D1_DIR)/mask_changes.csv: $(D0_ROUTED)/6_final.gds $(D1_RESULTS)/6_final.gds scripts/mask_changes.py
	mkdir -p $(D1_DIR)
	$(mask_changes) $(D0_ROUTED)/6_final.gds $(D1_RESULTS)/6_final.gds $@

# FAILING CASES
# A missing layout and a library without a top cell must each stop it.
d1-masks-bad: $(D0_ROUTED)/6_final.gds
	mkdir -p $(D1_DIR)
	! $(mask_changes) $(D0_ROUTED)/6_final.gds tests/cases/absent.gds $(D1_DIR)/masks_absent.csv \
	  > $(D1_DIR)/masks_absent.log 2>&1
	grep -F 'tests/cases/absent.gds is missing or unreadable' $(D1_DIR)/masks_absent.log
	! $(mask_changes) tests/cases/no_top_cell.gds $(D0_ROUTED)/6_final.gds $(D1_DIR)/masks_no_top.csv \
	  > $(D1_DIR)/masks_no_top.log 2>&1
	grep -F 'tests/cases/no_top_cell.gds has 0 top cells, not one' $(D1_DIR)/masks_no_top.log
	test ! -e $(D1_DIR)/masks_absent.csv -a ! -e $(D1_DIR)/masks_no_top.csv

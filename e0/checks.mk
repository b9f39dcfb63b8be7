# FLOORPLAN CHECK
# E0 places its pins in its own L, so they are held to A0's edges and to
# the order along each edge of A0's placed layout, not to A0's places.
E0_SETTINGS = flow/config.mk flow/config_c0.mk flow/config_d0.mk flow/config_e0.mk

e0_check_floorplan = FIGURES=e0 ORDER_REFERENCE=$(or $(2),$(PLACED_DEF)) DEF=$(1) FLOW_CONFIG='$(E0_SETTINGS)' \
  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: e0-check-floorplan e0-check-floorplan-bad

e0-check-floorplan: e0-place $(PLACED_DEF)
	$(call e0_check_floorplan,$(E0_PLACED_DEF))

# FAILING CASES
# Each case is E0's placed layout changed by tests/cases/e0_floorplan_NAME.sed,
# on which the check must fail with the line of e0_floorplan_NAME. The cases
# take the corners of the L from the layout's own DIEAREA, filled in for
# @X0@ to @YI@, with @XM@ midway along the top edge, @YN@ the bottom of a
# notch of the same width that covers a tenth of the bounding box, and @Y2@
# the top of a box twice as tall.
E0_FLOORPLAN_BAD = $(E0_DIR)/floorplan-bad

e0_corners = python3 -c 'import re, sys; \
  area = re.search(r"^DIEAREA ([^;]*);", open(sys.argv[1]).read(), re.M).group(1); \
  numbers = [int(word) for word in area.replace("(", " ").replace(")", " ").split()]; \
  xs, ys = sorted(set(numbers[0::2])), sorted(set(numbers[1::2])); \
  assert len(xs) == 3 and len(ys) == 3, "the die is not an L"; \
  (x0, xi, x1), (y0, yi, y1) = xs, ys; \
  corners = dict(X0=x0, Y0=y0, X1=x1, Y1=y1, XI=xi, YI=yi, XM=(x0 + xi) // 2, \
    YN=y1 - round((x1 - x0) * (y1 - y0) / 10 / (x1 - xi)), Y2=y0 + 2 * (y1 - y0)); \
  [print(f"s/@{name}@/{value}/g") for name, value in corners.items()]'

e0_floorplan_rectangle = -F 'FAIL the die is not an L (4 corners)'
e0_floorplan_corner = -F 'FAIL the notch is at the top left corner of the bounding box, not at the top right'
e0_floorplan_box = 'FAIL the bounding box is [0-9]* um2, over 23680 um2'
e0_floorplan_notch = -F 'FAIL the notch is 10.0% of the bounding box, not between 22% and 28%'
e0_floorplan_edge = -F 'FAIL pin pred_hit lies on the top edge, not on the notch_horizontal edge'
e0_floorplan_order = 'FAIL the left edge has pin apb_penable in place [0-9]* where the order reference has apb_psel$$'
e0_floorplan_zone = 'FAIL table [0-4].s channel opens upward into the region table zone'

e0_floorplan_case = sed -f $(E0_FLOORPLAN_BAD)/corners.sed tests/cases/e0_floorplan_$(1).sed > $(E0_FLOORPLAN_BAD)/$(1).sed \
  && sed -f $(E0_FLOORPLAN_BAD)/$(1).sed $(E0_PLACED_DEF) > $(E0_FLOORPLAN_BAD)/$(1).def \
  && ! $(call e0_check_floorplan,$(E0_FLOORPLAN_BAD)/$(1).def) > $(E0_FLOORPLAN_BAD)/$(1).log 2>&1 \
  && grep $(e0_floorplan_$(1)) $(E0_FLOORPLAN_BAD)/$(1).log

e0-check-floorplan-bad: e0-place $(PLACED_DEF)
	mkdir -p $(E0_FLOORPLAN_BAD)
	$(e0_corners) $(E0_PLACED_DEF) > $(E0_FLOORPLAN_BAD)/corners.sed
	$(call e0_floorplan_case,rectangle)
	$(call e0_floorplan_case,corner)
	$(call e0_floorplan_case,box)
	$(call e0_floorplan_case,notch)
	$(call e0_floorplan_case,edge)
	$(call e0_floorplan_case,order)
	$(call e0_floorplan_case,zone)
	! $(call e0_check_floorplan,$(E0_PLACED_DEF),tests/cases/absent.def) > $(E0_FLOORPLAN_BAD)/reference.log 2>&1
	grep -F 'FAIL the order reference tests/cases/absent.def is missing' $(E0_FLOORPLAN_BAD)/reference.log

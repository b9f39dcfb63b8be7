# FLOORPLAN CHECK
# F0 is held to A0's edges and pin order as E0 is, in its own L with one
# register file per table.
F0_SETTINGS = $(E0_SETTINGS) flow/config_f0.mk

f0_check_floorplan = FIGURES=f0 ORDER_REFERENCE=$(or $(2),$(PLACED_DEF)) DEF=$(1) FLOW_CONFIG='$(F0_SETTINGS)' \
  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: f0-check-floorplan f0-check-floorplan-bad

f0-check-floorplan: $(F0_PLACED_DEF) $(PLACED_DEF)
	$(call f0_check_floorplan,$(F0_PLACED_DEF))

# FAILING CASES
# E0's cases on F0's placed layout, with E0's corners, and F0's own from
# tests/cases/f0_floorplan_NAME.sed. F0 has no box limit, so E0's box twice
# as tall must fail on the utilization of the L instead. The mirrored case
# turns table 1 so that its pins face away from its channel.
F0_FLOORPLAN_BAD = $(F0_DIR)/floorplan-bad

f0_floorplan_rectangle = $(e0_floorplan_rectangle)
f0_floorplan_corner = $(e0_floorplan_corner)
f0_floorplan_box = 'FAIL utilization of the L is [0-9.]*%$$'
f0_floorplan_notch = $(e0_floorplan_notch)
f0_floorplan_edge = $(e0_floorplan_edge)
f0_floorplan_order = $(e0_floorplan_order)
f0_floorplan_zone = 'FAIL the channel of .* opens upward into the region table zone'
f0_floorplan_mirrored = -F 'FAIL macro u_table_t1.u_ram has its pins on its right edge, away from the channel of tables 0 and 1'

f0_floorplan_case = sed -f $(F0_FLOORPLAN_BAD)/corners.sed tests/cases/$(2)_floorplan_$(1).sed > $(F0_FLOORPLAN_BAD)/$(1).sed \
  && sed -f $(F0_FLOORPLAN_BAD)/$(1).sed $(F0_PLACED_DEF) > $(F0_FLOORPLAN_BAD)/$(1).def \
  && ! $(call f0_check_floorplan,$(F0_FLOORPLAN_BAD)/$(1).def) > $(F0_FLOORPLAN_BAD)/$(1).log 2>&1 \
  && grep $(f0_floorplan_$(1)) $(F0_FLOORPLAN_BAD)/$(1).log

f0-check-floorplan-bad: $(F0_PLACED_DEF) $(PLACED_DEF)
	mkdir -p $(F0_FLOORPLAN_BAD)
	$(e0_corners) $(F0_PLACED_DEF) > $(F0_FLOORPLAN_BAD)/corners.sed
	$(call f0_floorplan_case,rectangle,e0)
	$(call f0_floorplan_case,corner,e0)
	$(call f0_floorplan_case,box,e0)
	$(call f0_floorplan_case,notch,e0)
	$(call f0_floorplan_case,edge,e0)
	$(call f0_floorplan_case,order,e0)
	$(call f0_floorplan_case,zone,e0)
	$(call f0_floorplan_case,mirrored,f0)
	! $(call f0_check_floorplan,$(F0_PLACED_DEF),tests/cases/absent.def) > $(F0_FLOORPLAN_BAD)/reference.log 2>&1
	grep -F 'FAIL the order reference tests/cases/absent.def is missing' $(F0_FLOORPLAN_BAD)/reference.log

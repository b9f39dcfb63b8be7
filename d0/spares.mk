# SPARE CELLS OF D0
SPARES_BAD = $(D0_DIR)/spares-bad
spare_cells = PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -no_init -no_splash -exit scripts/spare_cells.tcl

# The check on a revision's layout (1), in its folder (2), with the settings
# that say which layout and rules (3), logged under a name (4)
define revision_spares
mkdir -p $(2)
DEF=$(1) $(3) $(spare_cells) > $(2)/$(4).log 2>&1; \
  status=$$?; grep -v '^\[INFO' $(2)/$(4).log; exit $$status
endef

.PHONY: d0-spares d0-spares-placed d0-spares-bad

# LIST AND RULES
d0-spares: $(D0_ROUTED)/6_final.gds
	$(call revision_spares,$(D0_ROUTED)/6_final.def,$(D0_DIR),SPARES_CSV=$(D0_DIR)/spares.csv,spares)

# Before the clock trees, every spare flop must sit on the root net itself,
# and every cell within the plan's reach of a group. The reach is not held on
# the final layout, where the clock trees and hold repair add cells beyond it.
SPARE_REACH = 20

d0-spares-placed: $(D0_ROUTED)/3_place.def
	$(call revision_spares,$<,$(D0_DIR),CLOCK_ROOT=1 SPARE_REACH=$(SPARE_REACH),spares_placed)

# FAILING CASES
# A copy of D0's placed layout changed by tests/cases/spare_NAME.sed must
# fail with the line of spare_NAME. The chain case swaps the spare flop with
# the last flop of chain 0, which a new placement may change. That case must
# then name the new last flop. The group case puts cover group g02's cells on
# the APB group's place, which leaves the cells around g02 beyond the reach.
spare_clock_gate = -F 'FAIL spare flop spare_update0_flop_0 is clocked through the clock gate u_region.g_entry\[41\].u_gate.u_icg (ICGx1_ASAP7_75t_L)'
spare_last_in_chain = -F 'FAIL spare flop spare_update0_flop_0 is the last flop of chain 0'
spare_input_off_tie = -F 'FAIL spare spare_update0_nand2_0 has input A on net scan_en, which no tie cell drives'
spare_output_load = 'FAIL spare spare_update0_inv_0 has output Y driving [0-9]* loads\? on net scan_en$$'
spare_none = -F 'FAIL the layout holds no spare cell'
spare_group_moved = -m 1 'FAIL cell [^ ]* at ([0-9.]*, [0-9.]*) is [0-9.]* um from the nearest spare group, [a-z0-9]*, beyond 22.0 um$$'

spare_case = sed -f tests/cases/spare_$(1).sed $(D0_ROUTED)/3_place.def > $(SPARES_BAD)/spare_$(1).def && \
  ! DEF=$(SPARES_BAD)/spare_$(1).def SPARE_REACH=$(SPARE_REACH) $(spare_cells) > $(SPARES_BAD)/spare_$(1).log 2>&1 \
  && grep $(spare_$(1)) $(SPARES_BAD)/spare_$(1).log

d0-spares-bad: $(D0_ROUTED)/3_place.def
	mkdir -p $(SPARES_BAD)
	$(call spare_case,clock_gate)
	$(call spare_case,last_in_chain)
	$(call spare_case,input_off_tie)
	$(call spare_case,output_load)
	$(call spare_case,none)
	$(call spare_case,group_moved)

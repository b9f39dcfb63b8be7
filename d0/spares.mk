# SPARE CELLS OF D0
SPARES_BAD = $(D0_DIR)/spares-bad
spare_cells = PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -no_init -no_splash -exit scripts/spare_cells.tcl

.PHONY: d0-spares d0-spares-placed d0-spares-bad

# LIST AND RULES
d0-spares: $(D0_ROUTED)/6_final.gds
	mkdir -p $(D0_DIR)
	DEF=$(D0_ROUTED)/6_final.def SPARES_CSV=$(D0_DIR)/spares.csv $(spare_cells) > $(D0_DIR)/spares.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(D0_DIR)/spares.log; exit $$status

# Before the clock trees, every spare flop must sit on the root net itself.
d0-spares-placed: $(D0_ROUTED)/3_place.def
	mkdir -p $(D0_DIR)
	DEF=$< CLOCK_ROOT=1 $(spare_cells) > $(D0_DIR)/spares_placed.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(D0_DIR)/spares_placed.log; exit $$status

# FAILING CASES
# A copy of D0's placed layout changed by tests/cases/spare_NAME.sed must
# fail with the line of spare_NAME. The chain case swaps the spare flop with
# the last flop of chain 0, which a new placement may change. That case must
# then name the new last flop.
spare_clock_gate = -F 'FAIL spare flop spare_update0_flop_0 is clocked through the clock gate u_region.g_entry\[41\].u_gate.u_icg (ICGx1_ASAP7_75t_L)'
spare_last_in_chain = -F 'FAIL spare flop spare_update0_flop_0 is the last flop of chain 0'
spare_input_off_tie = -F 'FAIL spare spare_update0_nand2_0 has input A on net scan_en, which no tie cell drives'
spare_output_load = 'FAIL spare spare_update0_inv_0 has output Y driving [0-9]* loads\? on net scan_en$$'
spare_none = -F 'FAIL the layout holds no spare cell'

spare_case = sed -f tests/cases/spare_$(1).sed $(D0_ROUTED)/3_place.def > $(SPARES_BAD)/spare_$(1).def && \
  ! DEF=$(SPARES_BAD)/spare_$(1).def $(spare_cells) > $(SPARES_BAD)/spare_$(1).log 2>&1 \
  && grep $(spare_$(1)) $(SPARES_BAD)/spare_$(1).log

d0-spares-bad: $(D0_ROUTED)/3_place.def
	mkdir -p $(SPARES_BAD)
	$(call spare_case,clock_gate)
	$(call spare_case,last_in_chain)
	$(call spare_case,input_off_tie)
	$(call spare_case,output_load)
	$(call spare_case,none)

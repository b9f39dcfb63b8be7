# ROUTING ROOM IN THE REGION TABLE ZONE
# Each run leaves its table of zone gcells in the folder below, named after
# the database's flow variant, and its table of the gcells at the L's inside
# corner beside it.
ZONE_GCELLS_DIR = build/zone_gcells
ZONE_GCELLS_SOURCE ?= $(FLOW_WORK)/results/asap7/btb/c0/5_1_grt.odb
CORNER_WINDOW ?= 10
zone_gcells = $(ROUTER_EXE) -threads 1 -no_init -exit scripts/zone_gcells.tcl

.PHONY: zone-gcells zone-gcells-bad

zone-gcells:
	test -n "$(ROUTER_EXE)"
	test -n "$(ODB)" && test -f "$(ODB)"
	mkdir -p $(ZONE_GCELLS_DIR)
	ODB=$(ODB) CORNER_WINDOW=$(CORNER_WINDOW) TABLE=$(ZONE_GCELLS_DIR)/$(notdir $(patsubst %/,%,$(dir $(ODB)))).txt \
	  $(zone_gcells)

# The bad inputs are C0's global-routed database with the zone taken out, and
# the same with its die set to its bounding box. The script must stop on each
# with its own message. A case is its name, the edit and the message.
zone_gcells_case = printf '%s\n' 'read_db $(ZONE_GCELLS_SOURCE)' 'set block [ord::get_db_block]' $(2) \
  'write_db $(ZONE_GCELLS_DIR)/$(1).odb' > $(ZONE_GCELLS_DIR)/$(1).tcl && \
  $(ROUTER_EXE) -threads 1 -no_init -exit $(ZONE_GCELLS_DIR)/$(1).tcl > $(ZONE_GCELLS_DIR)/$(1)_write.log 2>&1 && \
  ! ODB=$(ZONE_GCELLS_DIR)/$(1).odb $(zone_gcells) > $(ZONE_GCELLS_DIR)/$(1).log 2>&1 && \
  grep '$(3)' $(ZONE_GCELLS_DIR)/$(1).log

zone-gcells-bad:
	test -n "$(ROUTER_EXE)"
	test -f $(ZONE_GCELLS_SOURCE)
	mkdir -p $(ZONE_GCELLS_DIR)
	$(call zone_gcells_case,no_zone,'odb::dbRegion_destroy [$$block findRegion region_table]',has no region table zone)
	$(call zone_gcells_case,rectangle,'$$block setDieArea [$$block getDieArea]',is not an L)

# ROUTING ROOM IN THE REGION TABLE ZONE
# Each run leaves its table of zone gcells in the folder below, named after
# the database's flow variant.
ZONE_GCELLS_DIR = build/zone_gcells
ZONE_GCELLS_SOURCE ?= $(FLOW_WORK)/results/asap7/btb/c0/5_1_grt.odb

.PHONY: zone-gcells zone-gcells-bad

zone-gcells:
	test -n "$(ROUTER_EXE)"
	test -n "$(ODB)" && test -f "$(ODB)"
	mkdir -p $(ZONE_GCELLS_DIR)
	ODB=$(ODB) TABLE=$(ZONE_GCELLS_DIR)/$(notdir $(patsubst %/,%,$(dir $(ODB)))).txt \
	  $(ROUTER_EXE) -no_init -exit scripts/zone_gcells.tcl

# The bad input is C0's global-routed database with the zone taken out, and
# the script must stop on it with its own message.
zone-gcells-bad:
	test -n "$(ROUTER_EXE)"
	test -f $(ZONE_GCELLS_SOURCE)
	mkdir -p $(ZONE_GCELLS_DIR)
	printf '%s\n' 'read_db $(ZONE_GCELLS_SOURCE)' 'set block [ord::get_db_block]' \
	  'odb::dbRegion_destroy [$$block findRegion region_table]' 'write_db $(ZONE_GCELLS_DIR)/no_zone.odb' \
	  > $(ZONE_GCELLS_DIR)/no_zone.tcl
	$(ROUTER_EXE) -no_init -exit $(ZONE_GCELLS_DIR)/no_zone.tcl > $(ZONE_GCELLS_DIR)/no_zone_write.log 2>&1
	! ODB=$(ZONE_GCELLS_DIR)/no_zone.odb $(ROUTER_EXE) -no_init -exit scripts/zone_gcells.tcl \
	  > $(ZONE_GCELLS_DIR)/no_zone.log 2>&1
	grep 'has no region table zone' $(ZONE_GCELLS_DIR)/no_zone.log

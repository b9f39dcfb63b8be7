BTB_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))

# SETTINGS
NUM_CORES ?= 8
SYNTH_DIR ?= build/synth
FLOW_WORK ?= build/flow
RTL_LIST = $(sort $(wildcard rtl/*.sv))
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(filter %_pkg.sv,$(RTL_LIST)) \
  $(filter-out %_pkg.sv,$(RTL_LIST)))
SDC ?= flow/btb.sdc
TABLE_MACRO ?= fakeram7_256x34

# Cells that neither synthesis nor repair may take: the platform's own list,
# and DFFHQx4, which has no scan twin.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Speed grade C0 runs the same steps under a flow variant and settings of its
# own.
FLOW_VARIANT ?= base
LAYOUT_CONFIG ?= $(BTB_ROOT)/flow/config.mk

SYNTH_NETLIST = $(SYNTH_DIR)/btb.v
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/btb/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/btb/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/btb/$(FLOW_VARIANT)
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_PICTURE = $(FLOW_WORK)/btb_placed.png
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
ROUTED_PICTURE = runs/btb_routed.png
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include $(BTB_ROOT)/tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

FLOORPLAN_SCRIPTS = $(addprefix flow/,config.mk geometry.tcl outline.tcl pins.tcl scan_swap.tcl pdn_zone.tcl \
  macros.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS = $(addprefix flow/,corner.tcl spares.tcl scan_stitch.tcl zone.tcl port_places.tcl placed.tcl)
CTS_SCRIPTS = $(addprefix flow/,cts_prepare.tcl scan_order.tcl cts_repair.tcl)

.PHONY: synth floorplan place picture cts grt route final routed-picture check-floorplan check-vt check-scripts

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# FLOORPLAN
# The netlist and constraints go in as the stock flow's synthesis results,
# and its own steps run from there. The constraints are read as written only
# in the first step, whose log must show no constraint that matches nothing.
floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) $(LAYOUT_CONFIG)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call unmatched_in_router,$(FLOW_LOGS)/1_synth.log)
	$(ORFS) do-floorplan

# PLACEMENT
place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_ODB) $(PLACE_SCRIPTS)
	$(ORFS) do-place

# CLOCK TREES AND REPAIR
cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_DEF) $(CTS_SCRIPTS)
	$(ORFS) do-cts

# ROUTING
# Global routing must end with no overflow before detailed routing starts.
grt: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) flow/global_route.tcl flow/port_buffers.tcl
	$(ORFS) do-grt
	grep -E 'GRT-9010|GRT-9011' $(FLOW_LOGS)/5_1_grt.log | tail -2

route: $(ROUTED_ODB)

$(ROUTED_ODB): $(GRT_ODB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FILL, FINAL REPORT AND GDS
final: $(FINAL_GDS)

$(FINAL_DEF): $(ROUTED_ODB) flow/final_report.tcl
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds

# PICTURES
picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# The picture is of B0's final layout once it stands, else of A0's.
ROUTED_PICTURE_DEF ?= $(firstword $(wildcard $(FLOW_WORK)/results/asap7/btb/b0/6_final.def) $(FINAL_DEF))

routed-picture: $(FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTED_PICTURE_DEF) PICTURE=$(ROUTED_PICTURE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESOLUTION=0.29 openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# CHECKS
check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-vt: $(PLACED_DEF)
	python3 scripts/check_vt.py $(PLACED_DEF)

# A copy of the placed layout changed by tests/cases/pin_reference_NAME.sed
# serves as the pin reference, and the check must fail with the line of
# pin_reference_NAME.
pin_reference_moved = -F 'FAIL pin upd_valid has M5 (6.144 0.000) (6.168 0.084) where the pin reference has M5 (6.192 0.000)'
pin_reference_layer = -F 'FAIL pin lkp_valid has M4 (91.068 79.584) (91.152 79.608) where the pin reference has M6 (91.068'
pin_reference_outline = 'FAIL the outline is .* where the pin reference has (0.000 0.000) (162.432 0.000) (162.432 75.648)'

pin_reference_case = sed -f tests/cases/pin_reference_$(1).sed $(PLACED_DEF) > $(FLOW_WORK)/pin_reference_$(1).def; \
  ! PIN_REFERENCE=$(FLOW_WORK)/pin_reference_$(1).def DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk \
  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
  > $(FLOW_WORK)/pin_reference_$(1).log 2>&1 && grep $(pin_reference_$(1)) $(FLOW_WORK)/pin_reference_$(1).log

# Each check must fail on its bad case under tests/cases. The macro places
# are checked against a copy of the placed layout with one macro moved.
check-scripts: $(PLACED_DEF)
	! DEF=tests/cases/floorplan_bad.def FLOW_CONFIG=tests/cases/floorplan_bad.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	sed -e 's/\(u_meta.u_ram_hi fakeregfile_32x46 + FIXED ( \)[0-9]*/\10/' $(PLACED_DEF) > $(FLOW_WORK)/macro_moved.def
	! MACRO_REFERENCE=$(FLOW_WORK)/macro_moved.def DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/macro_moved.log 2>&1
	grep 'FAIL macro u_meta.u_ram_hi moved' $(FLOW_WORK)/macro_moved.log
	! FLOW_CONFIG='flow/config.mk tests/cases/utilization_override.mk tests/cases/absent.mk' DEF=$(PLACED_DEF) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/settings_override.log 2>&1
	grep 'FAIL starting utilization is set to 50%, not 46%' $(FLOW_WORK)/settings_override.log
	grep 'FAIL the flow settings file tests/cases/absent.mk is missing' $(FLOW_WORK)/settings_override.log
	$(call pin_reference_case,moved)
	$(call pin_reference_case,layer)
	$(call pin_reference_case,outline)
	! python3 scripts/merge_gate_copies.py tests/cases/gate_copy_bad.v $(FLOW_WORK)/gate_copy_bad.v
	! python3 scripts/check_vt.py tests/cases/vt_heavy.def

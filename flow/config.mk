BTB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
export DESIGN_NAME = btb
export DESIGN_NICKNAME = btb
export PLATFORM = asap7
export SDC_FILE = $(BTB_FLOW)/btb.sdc
export OPENROAD_EXE = $(ROUTER_EXE)

# LIBRARIES
# LVT gives the flops and clock buffers. Timing is repaired at both corners,
# with each SRAM's single view in both.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TABLE_MACRO ?= fakeram7_256x34
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(TABLE_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(BTB_FLOW)/outline.tcl
export L_UTILIZATION = 46
export NOTCH_WIDTH_SHARE = 0.45
export NOTCH_HEIGHT_SHARE = 0.55
export BOX_ASPECT = 1.0
export L_MARGIN = 2.16
export FOOTPRINT_TCL = $(BTB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BTB_FLOW)/scan_swap.tcl

# MACROS AND REGION TABLE ZONE
export MACRO_PLACEMENT_TCL = $(BTB_FLOW)/macros.tcl
export PIN_CHANNEL = 17.28
export S1_SPACE = 15
export META_LIFT = 17.28
export REGION_ZONE_CELLS = u_region.* u_select.s3_pointer_select_q*
export REGION_DENSITY = 0.60
export ZONE_GAP = 5.4

# TAPS AND GRID
export TAPCELL_TCL = $(BTB_FLOW)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BTB_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BTB_FLOW)/scan_stitch.tcl
export SCAN_STRIP = 10
export SCAN_NOT_LAST = *stage1_q*
export PRE_DETAIL_PLACE_TCL = $(BTB_FLOW)/zone.tcl
export POST_DETAIL_PLACE_TCL = $(BTB_FLOW)/placed.tcl

# CLOCK TREE
# Timing is repaired in the hook after the tree, once the constraints have
# been read again against the tree's mean arrival.
export PRE_CTS_TCL = $(BTB_FLOW)/cts_prepare.tcl
export CLOCK_GATE_SINKS = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BTB_FLOW)/cts_repair.tcl
export BTB_SDC = $(BTB_FLOW)/btb.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BTB_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BTB_FLOW)/port_buffers.tcl

# FINISH
# The metadata macros have no layout, like the table macros.
export PRE_FINAL_REPORT_TCL = $(BTB_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*

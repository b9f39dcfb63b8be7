# Revision E0 takes revision D0's settings (spare cells, the thinned grid over
# the region table zone, clock gate sizing) and changes only what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))config_d0.mk

# FLOORPLAN
# The L is sized from the bounding box goal and the macro rows rather than
# kept at A0's (outline.tcl). Its starting utilization follows, and is E0's
# figure in the specification.
undefine L_CORE_BOX
export L_BOX_AREA = 23680
export NOTCH_SHARE = 0.22
export L_UTILIZATION = 51

# PINS
# The notch's edges keep 10 um clear at the inside corner, and their pins
# take two layers in turn, so that the wires that turn the corner keep the
# tracks there.
export NOTCH_CORNER_CLEARANCE = 10
export LOOKUP_PIN_LAYERS = M4 M6
export PREDICTION_PIN_LAYERS = M5 M7

# REGION TABLE ZONE
# The fence takes all that the arms leave between the table rows, so it comes
# 4.32 um from them rather than 5.4. Cells that serve both of its arms
# gather at the inside corner, and the wires between the arms cross there,
# so placement density is held to 50% within 16 um of it.
export ZONE_GAP = 4.32
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BTB_FLOW)/corner.tcl
export CORNER_BLOCKAGE = 16 50

# The entry clock gates are held at the zone's left edge in global
# placement, so that the entries' valid, referenced and hand select bits stay
# where the zone spans both arms rather than at the lower band's far end.
export ENTRY_GATES = u_region.g_entry*.u_gate.u_icg
export ENTRY_GATE_INSET = 4.32

# GRID
# Inside the zone each M7 strap keeps the stacks of every third rail of its
# net rather than every other, so that each rail is fed every 21.6 um. The
# zone's last edges over the router's reserve lay in stack columns.
export ZONE_STACK_EVERY = 4

# SPARE CELLS
# Groups go in to cover every cell within 18 um at global placement, so that
# legalization and repair leave each cell within about 20 um of a group on
# the placed and final layouts.
export SPARE_REACH = 18

# PLACEMENT
# Global placement fills the table channels to 30% at most, as in F0. Logic
# split between the T2 and T3 channels ran its wires across T3's first way,
# where M6 is the only horizontal layer.
export CHANNEL_DENSITY = 30
export PRE_DETAIL_PLACE_TCL = $(BTB_FLOW)/port_places.tcl
export PORT_BUFFERS_UNDER_PINS = pred_*
export PORT_BUFFER_DEPTH = 1.08

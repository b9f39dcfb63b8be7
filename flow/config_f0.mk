# Revision F0 takes revision E0's settings and changes only what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))config_e0.mk

# LIBRARIES
export TABLE_MACRO = fakeregfile_128x64

# FLOORPLAN
# The L is sized from the starting utilization and the macro rows
# (outline.tcl), with a square bounding box. E0's 51% is F0's figure in the
# specification.
undefine L_BOX_AREA
export L_SQUARE_BOX = 1
export L_UTILIZATION = 51
export NOTCH_SHARE = 0.22
export UPDATE_SPAN = 24

# MACRO ROWS
export PIN_CHANNEL = 17.28

# PLACEMENT
# Global placement fills the table channels to 30% at most.
export CHANNEL_DENSITY = 30

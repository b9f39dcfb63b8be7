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

# REGION TABLE ZONE
# F0 keeps the 8 um hold at the inside corner that its layout was built
# with, and leaves its entry clock gates to the placer.
export CORNER_BLOCKAGE = 8 50
undefine ENTRY_GATES
undefine ENTRY_GATE_INSET

# PLACEMENT
# Global placement fills the table channels to 30% at most.
export CHANNEL_DENSITY = 30

# GRID
# The metadata halves stand at the die's lower right corner, 30 um and more
# from the nearest VDD bumps. Their grid brings M7 straps every 1.8 um down to
# its M6 straps, and the M9 straps are 1.98 um wide (2 um at most, M9.W.5)
# rather than 1.2, which took the worst VDD drop from 3.59% to 2.72%.
export METADATA_M7_PITCH = 1.8
export PDN_M9_WIDTH = 1.98

# F0's zone keeps the stacks of every third rail that its layout was built
# with.
export ZONE_STACK_EVERY = 3

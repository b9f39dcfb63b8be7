# Revision F1 takes revision F0's settings and changes only what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))config_f0.mk

# FLOORPLAN
# F1 keeps F0's die, 114.48 um square with the notch's corner at
# (53.568, 66.96), so the core box and arms are F0's less L_MARGIN on each
# side rather than sized again from F1's netlist. Pins and macros are placed
# from the outline and land where F0 has them.
undefine L_SQUARE_BOX
export L_CORE_BOX = 110.160 110.160 49.248 62.640

# PLACEMENT
# Logic split between the T2 and T3 channel and the cells left of T2 ran its
# wires across T2 near the bottom edge, where M6 is the only horizontal layer
# over the register file, and left one edge there over the router's reserve.
# The table channels are held to 25% rather than F0's 30%.
export CHANNEL_DENSITY = 25

# GRID
# The mended region table fills F1's zone to about 48% against F0's 46.9%,
# so the zone keeps the stacks of every fourth rail, as E0's does, which
# frees tracks on M4 and M6 in its stack columns. The worst drop stays at
# F0's 2.72%, in the metadata corner.
export ZONE_STACK_EVERY = 4

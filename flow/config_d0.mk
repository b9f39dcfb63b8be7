# Revision D0 takes speed grade C0's settings and adds what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))config_c0.mk

# GRID
# Inside the region table's zone each M7 strap feeds every other rail of its
# net, alternating between straps (pdn_zone.tcl).
export POST_PDN_TCL = $(BTB_FLOW)/pdn_zone.tcl
export PDN_STRAP_PITCH = 7.2

# SPARE CELLS
# Groups near the APB block, the update engine and the select and lookup
# logic, and then wherever a cell is more than 20 um from every group.
export POST_GLOBAL_PLACE_TCL = $(BTB_FLOW)/spares.tcl
export SPARE_REACH = 20
export SPARE_TILE = 20
export SPARE_DENSE = u_apb apblogic u_update update u_select select u_lookup_ctrl lookup
export SPARE_DENSE_CELLS = 12
export SCAN_NOT_LAST = *stage1_q* spare_*

# CLOCK TREE
export ICG_SLEW_PS = 50

# Speed grade C0 takes the A0 settings and changes only what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
export speed_grade = c0

# FLOORPLAN
# The core box and arms of A0, so that the outline and the pins stay exactly
# as they are.
export L_CORE_BOX = 158.112 157.680 86.832 71.280

# MACRO ROWS
# The last edges over the router's reserve lay in the strip just above the
# lower table row, at the supply stack columns. Rows start 2.16 um clear of
# a macro's top and bottom, so that the strip's tracks are left to wires.
export MACRO_ROWS_HALO_Y = 2.16

# REGION TABLE ZONE AND PLACEMENT
# At A0's densities the zone's horizontal gcell edges under the supply
# stacks ran 192 over the router's reserve. A zone that spans the lower arm,
# a lower target density and one site of padding each side in global
# placement spread the table's cells and their pins.
export REGION_DENSITY = 0.42
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# ROUTING
# The global router still lowered overflow after its 30th round, and
# reached none near its 90th.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# ROUTED ECO
# Clock gates whose registers arrive this much after the mean get more drive.
# The port registers' bar is 46.9 ps, 5% of the period.
export ECO_LATE_PS = 40

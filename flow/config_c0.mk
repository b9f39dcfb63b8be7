# Speed grade C0 takes the A0 settings and changes only what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
export speed_grade = c0

# FLOORPLAN
# The core box and arms of A0, so that the outline and the pins stay exactly
# as they are.
export L_CORE_BOX = 158.112 157.680 86.832 71.280

# REGION TABLE ZONE AND PLACEMENT
# At A0's densities the zone's horizontal gcell edges under the supply
# stacks ran 192 over the router's reserve. A zone that spans the lower arm
# and a lower target density spread the table's cells.
export REGION_DENSITY = 0.42
export PLACE_DENSITY = 0.55

# ROUTING
# The global router was still lowering overflow at its 30th round.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

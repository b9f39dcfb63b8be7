# The router's own netlist update has a routed design take on the patched
# netlist: cells and wires that still serve stay, and new cells are placed,
# sized and routed globally. Fillers are taken out on the way. Its repair
# only sizes, because it aims at global-route estimates, which read the S2
# paths some 35 ps worse than the routed wires, and buffering to them added
# 67 buffers that the routed design did not need.
proc eco_take_netlist {netlist rules} {
  update_layout $netlist -extract_args [list -ext_model_file $rules] -repair_args -skip_buffering
}

# Routed repair: extracts, repairs setup and hold, routes again and keeps
# only the rounds that gain.
proc eco_repair_routed {rules route_args} {
  repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
    -route_args $route_args
}

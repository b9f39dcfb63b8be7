# The router's own netlist update has a routed design take on the patched
# netlist: cells and wires that still serve stay, and new cells are placed,
# sized and routed globally. Fillers are taken out on the way. Its repair
# only sizes and swaps pins, because it aims at global-route estimates,
# which read the S2 paths 20 to 35 ps worse than the routed wires. Buffering
# to them added 67 buffers that the routed design did not need, and rebuilt
# logic 595 cells.
proc eco_take_netlist {netlist rules} {
  update_layout $netlist -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_buffering -skip_remap -skip_gate_cloning}
}

# Routed repair: extracts, repairs setup and hold, routes again and keeps
# only the rounds that gain. Logic is not rebuilt, so that few cells are
# added and the netlist stays close to the patch. The hold margin is 1 ps,
# since the flow's 5 ps put 83 hold buffers into B0 where no end missed.
proc eco_repair_routed {rules route_args} {
  repair_routed_timing -setup_margin 10 -hold_margin 1 -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_remap} -route_args $route_args
}

# Parasitics of the routed wires, handed to the timer at once
proc eco_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

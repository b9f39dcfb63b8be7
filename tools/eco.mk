ECO_NETLIST_TCL = $(BTB_TOOLS)/eco_netlist.tcl

ECO_LAYOUT_TCL = $(BTB_TOOLS)/eco_layout.tcl

# The router's own netlist update pairs cells by name, keeps every cell that
# still serves and puts the new ones beside their loads, unlegalized.
update_netlist $::env(ECO_NETLIST)

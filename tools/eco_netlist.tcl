# Netlist of the ECO into the routed database
# update_netlist pairs registers, blocks and ports by name, proves which nets
# of the new netlist the database already has, and builds only the rest. It
# takes the wires off every net whose pins change.

update_netlist $::env(ECO_TARGET_NETLIST)

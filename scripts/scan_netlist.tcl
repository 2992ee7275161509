# Netlist of a placed or routed stage, scan ports kept
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)

# Netlist of a placed or routed database
read_db $::env(FLAT_ODB)
write_verilog $::env(FLAT_NETLIST)

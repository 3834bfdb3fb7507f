# Netlist of a placed or routed database, for the flush before the flow has written its own
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)

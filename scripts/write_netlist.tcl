# Netlist from a database
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(NETLIST_DB)"

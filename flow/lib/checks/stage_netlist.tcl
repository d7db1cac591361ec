# Netlist of a stage database

read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST_FILE)
puts "Wrote $::env(NETLIST_FILE) from $::env(STAGE_DB)"

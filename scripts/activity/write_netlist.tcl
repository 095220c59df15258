# Netlist from a database

set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
if {![file exists $database]} {
  puts "netlist: FAIL no database $database"
  exit 1
}
read_db $database
write_verilog $netlist
puts "netlist: wrote $netlist from $database"

# Netlist of a placed database
set database $::env(PLACED_DB)
set netlist $::env(PLACED_NETLIST)
if {![file exists $database]} {
  puts "placed_netlist: $database is missing; run the flow through placement first"
  exit 2
}

# Write the logic alone, without taps, fill or decap
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "placed_netlist: $netlist from $database"
exit 0

# Netlist of a placed database for the scan and reset simulations

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# write_verilog names a net after its first name, so a net left behind when
# its port moved to another net reads as the port in Verilog. Such nets get
# a name of their own here, and the count is reported.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] != 0} continue
  if {[$block findBTerm $name] eq "NULL"} continue
  $net rename "orphan_[$net getId]"
  puts "write_netlist: net $name is not on port $name, renamed orphan_[$net getId]"
  incr renamed
}
puts "write_netlist: $renamed nets renamed"

write_verilog $::env(CHECK_NETLIST)

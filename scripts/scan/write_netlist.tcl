read_db $::env(ODB)
set block [ord::get_db_block]

# The scan-enable buffers share their names with the nets they drive. That is legal in the database but not in
# Verilog, so the instances are renamed in this copy of the netlist only.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
utl::info FLW 991 "Netlist for simulation: $renamed instances renamed."

write_verilog $::env(NETLIST)

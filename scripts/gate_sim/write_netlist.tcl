read_db $::env(GATE_ODB)

# Verilog keeps instances and nets in one namespace, and the scan stitch
# names its scan-enable buffers after their nets, so those instances are
# renamed in memory before writing
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findInst ${name}_cell$suffix] ne "NULL" || [$block findNet ${name}_cell$suffix] ne "NULL"} {
    incr suffix
  }
  $inst rename ${name}_cell$suffix
  incr renamed
}
puts "write_netlist: $renamed instances renamed apart from their nets"

write_verilog $::env(NETLIST)

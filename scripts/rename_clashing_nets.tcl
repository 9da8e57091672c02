# Rename every net that shares its name with an instance, in a finished
# database, and write the database and its netlist again.
#
# SPEF names a net's internal nodes net:index and a cell's pins inst:pin, so a
# net named like an instance has its nodes read as that instance's pins
# (STA-1652) and its parasitics are lost. The top's clock flow named its trunk,
# hub and delay nets after their buffers until commit cc87392; this script
# repairs a database built before then. It changes names only: no cell, wire or
# connection moves. Usage: DB=... VERILOG=... openroad -exit scripts/rename_clashing_nets.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $names $name]} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "rename: $renamed nets renamed apart from their instances"
if {$renamed == 0} {
  puts "rename: nothing to do"
}
write_db $::env(DB)
write_verilog $::env(VERILOG)

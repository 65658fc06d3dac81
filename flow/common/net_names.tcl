# A net named like an instance is legal in the database but not in the Verilog that
# the flow writes, where the readers of every later check stop on it. Such nets get a
# suffix.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "names: $renamed nets renamed apart from instances"

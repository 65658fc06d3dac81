# A net that keeps a port's name after the port moved to another net, as the scan
# outputs do when the chains are stitched again, would be written as a second
# driver of that port. It gets a name of its own.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_stitched"
    incr renamed
  }
}
puts "stale nets: $renamed nets renamed"

read_db $::env(STLF_DB)

# every logic cell with an SLVT flavour of the same width goes to it
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> stem]} {
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
    $inst swapMaster $faster
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"
write_db $::env(STLF_FAULTS)/cells.odb

# Synthesis leaves DFFHQNx1 flops, whose D, CLK and QN carry over to SDFHx1 of the same
# Vt. Every other flop type would fall outside the chains, so it stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: the scan_en port drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $name -> vt]} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set instance_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isCore] && [$master isSequential] && ![string match ICG* $name]} {
    error "scan: $name ([$inst getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped for SDFHx1"

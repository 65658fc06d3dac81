foreach file $::env(STLF_CHECK_LIBS) {
  read_liberty $file
}

puts "views check: reading $::env(STLF_VIEW_LIB)"
read_liberty $::env(STLF_VIEW_LIB)
set design $::env(STLF_DESIGN)
set name [file rootname [file tail $::env(STLF_VIEW_LIB)]]
set view ""
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  if {[$library name] eq $name} {
    set view $library
  }
}
$libraries finish
if {$view eq ""} {
  error "no library $name in $::env(STLF_VIEW_LIB)"
}
set cell [$view find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
  error "[$view name] has no cell $design"
}

set lib_ports {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_ports [get_name $member] [get_property $member direction]
    }
    $members finish
  } else {
    dict set lib_ports [get_name $port] [get_property $port direction]
  }
}
$ports finish

puts "views check: reading $::env(STLF_NETLIST)"
read_verilog $::env(STLF_NETLIST)
link_design $design
set net_ports {}
foreach port [get_ports *] {
  dict set net_ports [get_full_name $port] [get_property $port direction]
}

# The model carries the supplies as pins without timing, the netlist has no supply ports.
set misses {}
foreach supply $::env(STLF_SUPPLIES) {
  if {![dict exists $lib_ports $supply]} {
    lappend misses "supply $supply missing from the model"
  }
  dict unset lib_ports $supply
}
dict for {name direction} $net_ports {
  if {![dict exists $lib_ports $name]} {
    lappend misses "netlist port $name missing from the model"
  } elseif {[dict get $lib_ports $name] ne $direction} {
    lappend misses "$name is $direction in the netlist, [dict get $lib_ports $name] in the model"
  }
}
dict for {name direction} $lib_ports {
  if {![dict exists $net_ports $name]} {
    lappend misses "model pin $name missing from the netlist"
  }
}
foreach miss [lrange $misses 0 19] {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "LIBERTY CHECK FAIL [$view name]: [llength $misses] misses"
  exit 1
}
puts "LIBERTY CHECK PASS [$view name]: [dict size $net_ports] ports as in the netlist, supplies $::env(STLF_SUPPLIES)"

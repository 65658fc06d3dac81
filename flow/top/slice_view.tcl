# Boundary model of stlf_slice for the top until the slice has timing views of its own.
# Every arc is the slice's share of the cycle taken from its port budgets, with ideal
# clocks, so the file is an estimate and the top's slack through it is one too.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(STLF_SLICE_LEF)
set master [[ord::get_db] findMaster stlf_slice]
if {$master eq "NULL"} {
  error "slice view: $::env(STLF_SLICE_LEF) has no stlf_slice"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Slice port budgets in ps: clock, arc and the slice's own share of the period. The
# ring_clk ports take half the period on each side, not the slice's 8 ns, because the
# ring runs straight from S0 to S1 and from S2 to S3, and two 8 ns shares could never
# meet in one 10 ns cycle.
set budgets {
  {^fw_}                                  clk      output 669
  {^(drd_valid|drd_addr|drd_mask|drd_data|drd_err|rep_|frag_ready|ld_ready|scan_out)} clk output 729
  {^(ring_out)}                           ring_clk output 4500
  {^(ld_|frag_|drd_req|rst_n|scan_en|scan_in)} clk input 699
  {^(ring_in|ring_rst_n|node_id)}         ring_clk input 4500
}
set scan_ring_bit 15
set hold 15
set transition 20
set pin_capacitance 1.0

# bus bits grouped by name
set buses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set buses $name [list $type {}]
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
    dict update buses $base entry {
      if {![info exists entry]} {
        set entry [list $direction {}]
      }
      lset entry 1 [concat [lindex $entry 1] $bit]
    }
  } else {
    dict set buses $name [list $direction {}]
  }
}

proc arc_of {name direction} {
  if {$name in {clk ring_clk}} {
    return {}
  }
  foreach {pattern clock kind share} $::budgets {
    if {$kind eq $direction && [regexp $pattern $name]} {
      return [list $clock $share]
    }
  }
  error "slice view: no budget for $direction $name"
}

proc write_arc {out direction clock share} {
  if {$direction eq "input"} {
    puts $out "      timing () {
        related_pin : \"$clock\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"$share\"); }
        fall_constraint (scalar) { values (\"$share\"); }
      }
      timing () {
        related_pin : \"$clock\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"$::hold\"); }
        fall_constraint (scalar) { values (\"$::hold\"); }
      }"
  } else {
    puts $out "      timing () {
        related_pin : \"$clock\";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values (\"$share\"); }
        cell_fall (scalar) { values (\"$share\"); }
        rise_transition (scalar) { values (\"$::transition\"); }
        fall_transition (scalar) { values (\"$::transition\"); }
      }"
  }
}

set out [open $::env(STLF_SLICE_VIEW) w]
puts $out "library (stlf_slice) {
  comment : \"estimate from the slice port budgets, ideal clocks\";
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;"

set widths {}
dict for {name entry} $buses {
  lassign $entry direction bits
  if {[llength $bits]} {
    set range "[tcl::mathfunc::max {*}$bits] [tcl::mathfunc::min {*}$bits]"
    dict set widths $range 1
  }
}
foreach range [dict keys $widths] {
  lassign $range high low
  puts $out "  type (bus_${high}_${low}) {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$high - $low + 1}];
    bit_from : $high;
    bit_to : $low;
    downto : true;
  }"
}

set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
puts $out "  cell (stlf_slice) {
    area : $area;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;"

dict for {name entry} $buses {
  lassign $entry direction bits
  if {$direction in {POWER GROUND}} {
    set kind [expr {$direction eq "POWER" ? "primary_power" : "primary_ground"}]
    puts $out "    pg_pin ($name) {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
    continue
  }
  if {[llength $bits]} {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $out "    bus ($name) \{\n      bus_type : bus_${high}_${low};"
  } else {
    puts $out "    pin ($name) \{"
  }
  puts $out "      direction : $direction;"
  if {$name in {clk ring_clk}} {
    puts $out "      clock : true;\n      capacitance : 4.0;"
  } elseif {$direction eq "input"} {
    puts $out "      capacitance : $pin_capacitance;"
  } else {
    puts $out "      max_capacitance : 80;"
  }

  # the ring_clk scan chain is one bit of the clk scan buses
  if {$name in {scan_in scan_out}} {
    set ring_port [expr {$direction eq "input" ? "ring_in" : "ring_out"}]
    puts $out "      pin ($name\[[expr {$::scan_ring_bit - 1}]:0\]) \{"
    write_arc $out $direction {*}[arc_of $name $direction]
    puts $out "      \}"
    puts $out "      pin ($name\[$::scan_ring_bit\]) \{"
    write_arc $out $direction {*}[arc_of $ring_port $direction]
    puts $out "      \}"
  } else {
    set arc [arc_of $name $direction]
    if {[llength $arc]} {
      write_arc $out $direction {*}$arc
    }
  }
  puts $out "    \}"
}
puts $out "  }\n}"
close $out
puts "slice view: [dict size $buses] ports written to $::env(STLF_SLICE_VIEW)"

set root [expr {[info exists ::env(STLF_ROOT)] ? $::env(STLF_ROOT) : [file normalize [file dirname [info script]]/../..]}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner $::env(STLF_CORNER)

# libraries of one corner
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set cell_libs {}
foreach vt {L R SL} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach lib $cell_libs {
  read_liberty $lib
}
# the macros have only a typical view
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# A placed database has no SPEF, so each level's database can first be loaded in
# openroad to write one from the placement estimate. The flat run itself is in sta.
if {[info exists ::env(STLF_ESTIMATE_DB)]} {
  if {[info exists ::env(STLF_SLICE_LIB)] && $::env(STLF_SLICE_LIB) ne ""} {
    read_liberty $::env(STLF_SLICE_LIB)
  }
  read_db $::env(STLF_ESTIMATE_DB)
  source $platform/setRC.tcl
  # Both flows build and judge their clock trees with clock wires on M5, where the
  # platform's value is 51 ohm/um against M5's 19, and their trunks are routed on M5
  # to M7; the estimate takes the same clock wire values.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(STLF_ESTIMATE_SPEF)
  exit
}

set mode $::env(STLF_MODE)
set check_limits [expr {[info exists ::env(STLF_CLOCK_LIMITS)] && $::env(STLF_CLOCK_LIMITS)}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# limits of the clock tree, in ps
set insertion_limit 595.0
set skew_limit 100.0
set slice_insertion_limit 300.0

# netlists, the slice module once for its four instances
read_verilog $::env(STLF_SLICE_NETLIST)
read_verilog $::env(STLF_TOP_NETLIST)
link_design stlf
foreach slice $slices {
  if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] ref_name] ne "stlf_slice"} {
    puts "FLAT FAIL $slice is not an instance of stlf_slice"
    exit 1
  }
}

# parasitics
set wires "ideal wires, no SPEF given"
if {[info exists ::env(STLF_TOP_SPEF)] && $::env(STLF_TOP_SPEF) ne ""} {
  read_spef $::env(STLF_TOP_SPEF)
  set wires "SPEF $::env(STLF_TOP_SPEF) at the top"
}
if {[info exists ::env(STLF_SLICE_SPEF)] && $::env(STLF_SLICE_SPEF) ne ""} {
  set files $::env(STLF_SLICE_SPEF)
  if {[llength $files] == 1} {
    set files [lrepeat 4 $files]
  }
  foreach slice $slices file $files {
    read_spef -path $slice $file
  }
  append wires ", SPEF [lsort -unique $files] in every slice"
}

# Port budgets count from the mean register clock arrival once clocks propagate,
# so the constraints are read with the tree taken as built.
set ::clock_tree_built 1
read_sdc $root/flow/sdc/stlf_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose enable is held at 1, which
# left 42,057 register clock pins without an arrival in mode shift. There scan_en is
# left free, so setup and hold cover the functional paths at the shift clocks as well
# as the scan paths.
set scan_en_note ""
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_en_note ", scan_en left free so that the clock gates pass the clock"
}

set report_file $::env(STLF_REPORT)
file mkdir [file dirname $report_file]
set out [open $report_file w]
proc line {text} {
  puts $::out $text
  puts $text
}

line "flat timing, mode $mode, corner $corner ($tag), $wires, clocks propagated$scan_en_note"
line "netlists: $::env(STLF_TOP_NETLIST), $::env(STLF_SLICE_NETLIST)"

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
line [format "setup WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
line [format "hold WNS %.1f ps, TNS %.1f ps" $hold [total_negative_slack -min]]

# clock insertion
# The insertion of a register is the mean of its early and late clock arrival, so
# the derates cancel, and the skew is the spread of these means.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set insertions {}
set unreached {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [$cell name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set time [insertion $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    lappend unreached [get_full_name $pin]
    continue
  }
  dict lappend insertions [get_name [lindex $clocks 0]] [list $time [get_full_name $pin]]
}

set failures {}
if {$setup < 0.0} {
  lappend failures [format "setup WNS %.1f ps" $setup]
}
if {$hold < 0.0} {
  lappend failures [format "hold WNS %.1f ps" $hold]
}
if {[llength $unreached]} {
  line "[llength $unreached] register clock pins have no single clock arrival, the first [lindex $unreached 0]"
  lappend failures "[llength $unreached] register clock pins without a clock arrival"
}
foreach clock [dict keys $insertions] {
  set sorted [lsort -real -index 0 [dict get $insertions $clock]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set skew [expr {$high - $low}]
  line [format "clock %s: %d register clock pins, insertion max %.1f ps (%s), min %.1f ps (%s), skew %.1f ps" \
    $clock [llength $sorted] $high $high_pin $low $low_pin $skew]
  if {$high > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
}

# the slice's part: from the first cell behind its clock pin to its registers
foreach slice $slices {
  set entry ""
  set net [get_nets -quiet $slice/clk]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set time [insertion $pin]
    if {$time ne "" && ($entry eq "" || $time < $entry)} {
      set entry $time
    }
  }
  if {$entry eq "" || ![dict exists $insertions clk]} {
    line "$slice: no clk arrival at its clock pin"
    continue
  }
  set high ""
  foreach item [dict get $insertions clk] {
    lassign $item time name
    if {[string match $slice/* $name] && ($high eq "" || $time > $high)} {
      set high $time
    }
  }
  line [format "%s: clk at its first clock cell %.1f ps, insertion inside the slice %.1f ps (limit %.0f ps, reported only)" \
    $slice $entry [expr {$high - $entry}] $slice_insertion_limit]
}

# clock pin slew
# The limit is the SDC's max transition for clock paths, else its design-wide one,
# else the kit's default max transition.
set sdc_copy [file rootname $report_file].sdc
write_sdc $sdc_copy
set slew_limit ""
set limit_source ""
set sdc [open $sdc_copy]
foreach sdc_line [split [read $sdc] "\n"] {
  if {[regexp {^set_max_transition\s+(-clock_path\s+)?([0-9.eE+-]+)} $sdc_line -> clock_path value]} {
    if {$clock_path ne "" || $limit_source eq ""} {
      set slew_limit $value
      set limit_source [expr {$clock_path ne "" ? "SDC, clock paths" : "SDC, design"}]
    }
  }
}
close $sdc
if {$slew_limit eq ""} {
  foreach lib $cell_libs {
    set file [open $lib rb]
    if {[string match *.gz $lib]} {
      zlib push gunzip $file
    }
    set header [read $file 100000]
    close $file
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> value]
        && ($slew_limit eq "" || $value < $slew_limit)} {
      set slew_limit $value
    }
  }
  set limit_source "Liberty default, the SDC sets none"
}

# every pin of the clock nets, from the clock ports through buffers, inverters and gates
proc clock_tree_pins {port} {
  set pins {}
  set queue {}
  set seen {}
  set iterator [[sta::get_port_pin [get_ports $port]] connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend queue [$iterator next]
  }
  $iterator finish
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![$pin is_leaf] || [dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    lappend pins $pin
    set instance [$pin instance]
    set name [[$instance cell] name]
    if {[$pin is_load] && [regexp {^(BUF|HB|INV|CKINV|ICG)} $name]} {
      set outputs [$instance pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver]} {
          dict set seen $output 1
          lappend pins $output
          set loads [$output connected_pin_iterator]
          while {[$loads has_next]} {
            set load [$loads next]
            if {[$load is_leaf] && [$load is_load]} {
              lappend queue $load
            }
          }
          $loads finish
        }
      }
      $outputs finish
    }
  }
  return $pins
}

set over {}
set worst_slew 0.0
set worst_pin ""
set tree_pins 0
foreach port {clk ring_clk} {
  foreach pin [clock_tree_pins $port] {
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
}
line [format "clock pin slew: %d pins, worst %.1f ps at %s, limit %.1f ps (%s), %d pins over" \
  $tree_pins $worst_slew $worst_pin $slew_limit $limit_source [llength $over]]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  line [format "  %.1f ps %s" {*}$item]
}
if {[llength $over]} {
  lappend failures "[llength $over] clock pins over the slew limit"
}
close $out

# worst paths
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file

set out [open $report_file a]
if {$check_limits} {
  foreach failure $failures {
    line "FLAT FAIL $failure"
  }
  line [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
} else {
  line "slack and clock limits not judged ([llength $failures] misses)"
}
close $out
exit [expr {$check_limits && [llength $failures] ? 1 : 0}]

# The mode's constraints as plain SDC against the final netlist: the reference
# registers of the port budgets are resolved, and the file needs no script of the
# project's to be read.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STLF_VIEWS_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(STLF_VIEWS_SPEF)

set design $::env(DESIGN_NAME)
set mode $::env(STLF_MODE)
set views $::env(STLF_VIEWS)
set ::clock_tree_built 1
read_sdc $::env(STLF_ROOT)/flow/sdc/${design}_$mode.sdc
set path $views/${design}_$mode.sdc
write_sdc -no_timestamp $path.part

# units stated, since write_sdc leaves them to the libraries
set channel [open $path.part]
set text [read $channel]
close $channel
set marker "current_design $design\n"
set at [string first $marker $text]
if {$at < 0} {
  error "views: no current_design in $path.part"
}
set at [expr {$at + [string length $marker]}]
set channel [open $path w]
puts -nonewline $channel "[string range $text 0 [expr {$at - 1}]]set_units -time ps -capacitance fF\n[string range $text $at end]"
close $channel
file delete $path.part
puts "views: $path"

# the netlist without filler, tap and decap cells, which have no timing view
if {$mode eq "func"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  puts "views: $views/$design.v"
}

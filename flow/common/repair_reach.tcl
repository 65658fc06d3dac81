# Repair buffers on the long nets that cross a slice land over it, further from a free
# row than the legalizer's stock reach (DPL-0036 on one buffer over S1). The resizer
# legalizes its own buffers at that reach, and the error ends the command where it
# stands: on the seventh pass repair_design had visited 57,000 of 78,722 nets, and the
# rest kept their slew misses to the routed layout (147 pins at SS, worst 0.695 ns).
# So on that error the buffer is left to this step's own legalization, which has the
# placement step's reach, and the command runs again for the nets it had not reached.
if {[info exists ::env(STLF_GRT_PLACEMENT_ARGS)] && [info commands ::stlf_detailed_placement] eq ""} {
  rename ::detailed_placement ::stlf_detailed_placement
  proc ::detailed_placement {args} {
    ::stlf_detailed_placement {*}$::env(STLF_GRT_PLACEMENT_ARGS) {*}$args
  }
  foreach command {repair_design repair_timing} {
    rename ::$command ::stlf_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      for {set attempt 1} {$attempt <= 8} {incr attempt} {
        if {![catch {::stlf_COMMAND {*}$args} message]} {
          return
        }
        if {![string match "*DPL-0036*" $message]} {
          error $message
        }
        puts "COMMAND: its legalization left a buffer out of reach, which detailed_placement places (run $attempt)"
        detailed_placement
      }
      error "COMMAND: stopped by DPL-0036 in each of 8 runs"
    }]
  }
}

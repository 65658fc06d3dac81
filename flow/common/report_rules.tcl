source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
read_db $::env(STLF_DB)

set reports [expr {[info exists ::env(STLF_REPORTS_RUN)] ? $::env(STLF_REPORTS_RUN) : {trunks padding reserved_tracks cells}}]
file mkdir $::env(STLF_REPORTS)
set failed 0
foreach report $reports {
  set file [open $::env(STLF_REPORTS)/rules_$report.rpt w]
  if {[catch {report_$report} misses]} {
    puts "$report: CANNOT JUDGE: $misses"
    puts $file "cannot judge: $misses"
    set failed 1
  } elseif {[llength $misses]} {
    puts "$report: [llength $misses] MISSES"
    foreach line [lrange $misses 0 19] {
      puts "  $line"
    }
    puts $file [join $misses \n]
    set failed 1
  } else {
    puts "$report: clean"
    puts $file clean
  }
  close $file
}
exit $failed

# the flops of one chain in shift order, the clock ports that reach them, and the
# name of the last flop
proc scan_trace {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set domains {}
  set last ""
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      error "broken after [llength $flops] flops"
    }
    if {[lsearch -exact [$net getBTerms] $output] >= 0} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          error "forks at [$net getName]"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      # through the port buffers to the scan output
      set hops [list $net]
      for {set step 0} {$step < 4 && [llength $hops]} {incr step} {
        set next_hops {}
        foreach hop $hops {
          foreach iterm [$hop getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
              continue
            }
            set driven [[[$iterm getInst] findITerm Y] getNet]
            if {$driven eq "NULL"} {
              continue
            }
            if {[lsearch -exact [$driven getBTerms] $output] >= 0} {
              return [list $flops $domains $last]
            }
            lappend next_hops $driven
          }
        }
        set hops $next_hops
      }
      error "ends at net [$net getName] without reaching scan_out\[$chain\]"
    }
    if {[dict exists $seen [$next getName]]} {
      error "loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set last [$next getName]
    set root [scan_clock_root [[$next findITerm CLK] getNet]]
    if {$root ni $domains} {
      lappend domains $root
    }
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops $domains $last]
}

proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$driver findITerm A]
    }
    if {$clock eq "NULL"} {
      return none
    }
    set net [$clock getNet]
  }
  return none
}

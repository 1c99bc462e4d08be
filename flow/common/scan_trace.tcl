# SCAN CHAIN TRACE
# Follows each chain from its scan_in port through buffers, inverters, scan flops (SI to QN) and hardened blocks (scan_in
# to scan_out of the same index) to its scan_out port. scan_trace returns, for each scan_in port, its index and a list of
# steps {kind name inversions}, where kind is flop, block or port, and inversions counts the inverters and flops passed
# since the port or the last block.

# Clock port behind each scan flop, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_next {net inversions} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      return [list flop $iterm $inversions]
    }
    if {[$master isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      set step [scan_next [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^(CK)?INV} $name]} {
      set step [scan_next [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } else {
      continue
    }
    if {$step ne ""} {
      return $step
    }
  }
  return ""
}

proc scan_trace {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set steps {}
    set net [$bterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
      set step [scan_next $net $inversions]
      if {$step eq ""} {
        lappend steps [list open "" $inversions]
        break
      }
      lassign $step kind object inversions
      if {$kind eq "port"} {
        lappend steps $step
        break
      }
      set inst [$object getInst]
      if {$kind eq "flop"} {
        lappend steps [list flop [$inst getName] $inversions]
        set net [[$inst findITerm QN] getNet]
        incr inversions
      } else {
        set pin [[$object getMTerm] getName]
        lappend steps [list block [list [$inst getName] $pin] $inversions]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        set inversions 0
      }
      if {[llength $steps] > 200000} {
        lappend steps [list loop "" $inversions]
        break
      }
    }
    lappend chains $index $steps
  }
  return [lsort -integer -stride 2 -index 0 $chains]
}

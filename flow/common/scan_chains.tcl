# Writes the scan chains of a level for the scan shift simulation. Environment: LEFS (technology first), DEF, CHAINS.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file dirname [info script]]/scan_trace.tcl
set block [ord::get_db_block]
set out [open $::env(CHAINS) w]

puts $out "# A scan flop captures SI while scan_en is 1 and drives the complement on QN, its only output."
puts $out "# Each chain opens with a line: chain INDEX FROM TO clock CLOCK flops COUNT inversions COUNT, where the flops and"
puts $out "# inversions are those of this level, after the last block on the chain."
puts $out "# Then one line a step: POSITION INVERSIONS KIND NAME. INVERSIONS counts the inverting cells (flops included)"
puts $out "# between the chain's scan_in port, or the scan_out pin of the last block, and this step's input pin."
puts $out "# KIND flop names a scan flop (its SI pin), block a hardened block's scan_in pin, whose own chain follows in that"
puts $out "# block's file, and port the chain's scan_out port."
foreach {index steps} [scan_trace] {
  set flops {}
  set clocks {}
  foreach step $steps {
    lassign $step kind name
    if {$kind eq "flop"} {
      lappend flops $name
      lappend clocks [clock_source [[[$block findInst $name] findITerm CLK] getNet]]
    } elseif {$kind eq "block"} {
      foreach iterm [[$block findInst [lindex $name 0]] getITerms] {
        if {[string match *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend clocks [clock_source [$iterm getNet]]
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  set last [lindex $steps end]
  puts $out "chain $index scan_in\[$index\] [lindex $last 1] clock [join $clocks ,] flops [llength $flops] inversions [lindex $last 2]"
  set position 0
  foreach step $steps {
    lassign $step kind name inversions
    puts $out "$position $inversions $kind [string map {\\ {}} [join $name]]"
    incr position
  }
}
close $out
puts "Scan chains written to $::env(CHAINS)"

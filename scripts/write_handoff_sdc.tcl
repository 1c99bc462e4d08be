# Writes a mode's constraints for chip integration, which has no sign-off installation: the port delays that the
# mode's SDC counts from the mean clock arrival name the register that at_mean_arrival chose, and nothing is
# sourced. Environment: as for handoff_load.tcl, with OUT the SDC to write and FIGURES the timing figures of the
# mode's own SDC, which check_handoff_sdc.tcl compares. Exits with 1 when at_mean_arrival gave no register or the SDC
# would source a file.
source [file join [file dirname [info script]] handoff_load.tcl]

proc fail {text} {
  puts "FAIL $text"
  file delete $::env(OUT).tmp
  exit 1
}

# STANDALONE SDC
set written $::env(OUT).tmp
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel

# at_mean_arrival names no register where it sees no clock tree, and the port delays would then count from the clock's
# source. Every port delay of these modes goes through it.
set delays 0
set unreferenced {}
set references {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\M} $line]} {
    fail "the written SDC sources a file: $line"
  }
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $pin 1
  } else {
    lappend unreferenced [lindex [regexp -inline {\[get_ports \{([^\}]+)\}\]} $line] 1]
  }
}
if {!$delays} {
  fail "$::env(SDC) sets no port delay"
}
if {[llength $unreferenced]} {
  fail "[llength $unreferenced] of $delays port delays have no reference register, such as [lindex $unreferenced 0]"
}
foreach clock [all_clocks] {
  if {![regexp "\nset_propagated_clock \\\[get_clocks \\{[get_name $clock]\\}\\\]" $text]} {
    fail "[get_name $clock] is not propagated in the written SDC"
  }
}

set channel [open $::env(OUT) w]
puts $channel "# Written by scripts/write_handoff_sdc.tcl from $::env(SDC) on $::env(DEF); times in ps, loads in fF"
puts -nonewline $channel $text
close $channel
file delete $written
puts "$delays port delays from [join [dict keys $references] {, }]"

# FIGURES OF THE MODE'S OWN SDC
set figures [timing_figures]
set channel [open $::env(FIGURES) w]
puts $channel [join $figures \n]
close $channel
foreach line $figures {
  if {[string match "worst *" $line]} {
    puts $line
  }
}
set ports [lsort -unique [lmap line [lsearch -all -inline $figures {port *}] {lindex $line 1}]]
puts "[llength $ports] constrained ports"

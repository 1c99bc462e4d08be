# Reads a hand-off SDC in a fresh session on the layout that it was written from, and compares its worst setup and
# hold slack at each corner, its constrained ports and their slacks with those of the mode's own SDC. Environment: as
# for handoff_load.tcl, with SDC the hand-off file and FIGURES the figures that write_handoff_sdc.tcl wrote. Exits
# with 1 on a difference.
set tolerance 0.1                       ;# ps

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set channel [open $::env(SDC)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\M.*$} $text line]} {
  fail "$::env(SDC) sources a file: $line"
}

set channel [open $::env(FIGURES)]
set expected [dict create]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    dict set expected [lrange $line 0 end-1] [lindex $line end]
  }
}
close $channel
if {![dict size $expected]} {
  puts "ERROR $::env(FIGURES) holds no figures"
  exit 2
}

source [file join [file dirname [info script]] handoff_load.tcl]

# COMPARISON
set found [dict create]
foreach line [timing_figures] {
  dict set found [lrange $line 0 end-1] [lindex $line end]
}
set differences {}
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    lappend differences "[join $key]: $value ps with the mode's SDC, unconstrained here"
  } elseif {abs([dict get $found $key] - $value) > $tolerance} {
    lappend differences "[join $key]: $value ps with the mode's SDC, [dict get $found $key] ps here"
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    lappend differences "[join $key]: unconstrained with the mode's SDC, $value ps here"
  }
}

foreach line [lrange $differences 0 19] {
  puts "DIFF $line"
}
set name [file tail $::env(SDC)]
if {[llength $differences]} {
  fail "$name: [llength $differences] of [dict size $expected] figures differ by more than $tolerance ps"
}
set ports [lsort -unique [lmap key [dict keys $found] {
  if {[lindex $key 0] ne "port"} continue
  lindex $key 1
}]]
puts "PASS $name: [dict size $found] figures of [llength $ports] ports and [llength $::corners] corners\
  within $tolerance ps of the mode's own SDC"

# Loads both levels flat for one corner: the cells' and the lane's Liberty, both netlists, each lane copy's parasitics
# under its instance and the top's own, and the constraints with the port budgets counted from the top's own reference
# register. Sourced by the flat timing check and by the flat ECO. Environment: CORNER, LIBS (cells first, the SRAM
# last), NETLISTS, LANE_SPEF, TOP_SPEF, SDC and REPORTS. Exits with 2 on an input that can't be read.
set corner $::env(CORNER)
set reports $::env(REPORTS)
set unannotated_limit 4                 ;# drivers without parasitics

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

proc read_or_stop {command} {
  if {[catch {uplevel 1 $command} message]} {
    stop "$command: $message"
  }
}

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc ps {seconds} {
  format %+.1f [sta::time_sta_ui $seconds]
}

proc name {object} {
  get_full_name $object
}

# INPUTS
foreach file [concat $::env(LIBS) $::env(NETLISTS) [list $::env(LANE_SPEF) $::env(TOP_SPEF) $::env(SDC)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $reports

# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) {
  read_or_stop [list read_liberty $lib]
}
foreach netlist $::env(NETLISTS) {
  read_or_stop [list read_verilog $netlist]
}
read_or_stop {link_design sas_link}

set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked "[name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] cells in no Liberty file, such as [lindex $unlinked 0]"
}
set lane_cells [get_cells -filter "ref_name == sas_lane" *]
if {![llength $lane_cells]} {
  stop "the top holds no sas_lane"
}
puts "corner $corner: [llength [get_cells -hierarchical *]] instances, [llength $lane_cells] lanes"

# PARASITICS
proc read_parasitics {} {
  foreach lane $::lane_cells {
    read_or_stop [list read_spef -path [name $lane] $::env(LANE_SPEF)]
  }
  read_or_stop [list read_spef $::env(TOP_SPEF)]
}
read_parasitics

# CONSTRAINTS
# The SDC counts the port budgets from the register nearest the mean clock arrival. In the top's sign-off that mean is
# over the top's own registers, since the lanes are views, but here it would take in the lanes' 42,000 registers too.
# So the constraints are read once to find the top's own reference register of each clock, and then again from a copy
# that names it.
set ::clock_tree_built 1
read_or_stop [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]

proc top_reference {clock} {
  set times {}
  dict for {pin latency} [lindex [::clock_arrival::sinks $clock] 1] {
    if {![string match g_lane* [name $pin]]} {
      lappend times [list $pin $latency]
    }
  }
  if {![llength $times]} {
    stop "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  set best [lindex [lsort -real -index 1 [lmap entry $times {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  return [name $best]
}
if {[info commands ::clock_arrival::sinks] eq ""} {
  read_or_stop {source /opt/signoff/sdc.tcl}
}
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
foreach clock {core_clk fab_clk} {
  set reference [top_reference $clock]
  puts "port budgets of $clock count from $reference"
  set call "\[at_mean_arrival $clock\]"
  if {[string first $call $sdc_text] < 0} {
    stop "the SDC sets no port budget of $clock through at_mean_arrival"
  }
  set sdc_text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"] $sdc_text]
}
set flat_sdc $reports/flat.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $sdc_text
close $channel
read_or_stop [list read_sdc $flat_sdc]
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they take twice the derate of the cells, as in the lane's constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# A port load set after the parasitics is timed without them, so they are read again
read_parasitics

# Drivers without a load (unused adder outputs, repair leftovers) have no wire and need no parasitics. A driver with
# parasitics for only some of its loads lacks them, as where a lane's SPEF is not joined to the top's at its pins.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
    unannotated listing partial]} {
  stop "unreadable parasitic annotation report"
}
set drivers [regexp -all -inline -line {^ (\S+)\s*$} $listing]
if {[llength $drivers] != 2 * $unannotated} {
  stop "the annotation report lists [expr {[llength $drivers] / 2}] of $unannotated unannotated drivers"
}
set lacking {}
foreach {line driver} $drivers {
  set pin [get_pins -quiet $driver]
  if {![llength $pin] || $pin eq "NULL"} {
    set pin [get_ports -quiet $driver]
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    stop "unknown driver $driver in the annotation report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend lacking [name $pin]
  }
}
puts "parasitics: $unannotated drivers unannotated, [llength $lacking] of them with loads, and $partial in part"
if {[llength $lacking] + $partial > $unannotated_limit} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  stop "[expr {[llength $lacking] + $partial}] drivers with loads lack parasitics (at most $unannotated_limit),\
    listed in $reports/annotation.txt"
}


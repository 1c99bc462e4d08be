# Clock latencies behind the thin margins, timed flat as by flat_timing.tcl: the paths across a lane's edge whose skew
# exceeds SKEW_FLOOR ps in CROSSING (the crossing.txt of a flat run at the same corner), the HOLD_COUNT worst hold
# paths, the top's clock leaves and the trunk. Environment: as flat_timing.tcl, with CROSSING, SKEW_FLOOR and
# HOLD_COUNT. Writes skew_paths.tsv, hold_paths.tsv, leaves.tsv and trunk.tsv to REPORTS, and exits with 2 on an input
# that can't be read.
set misses 0
foreach name {CROSSING SKEW_FLOOR HOLD_COUNT} {
  if {![info exists ::env($name)]} {
    puts "ERROR no $name given"
    exit 2
  }
}
if {![file readable $::env(CROSSING)]} {
  puts "ERROR cannot read $::env(CROSSING)"
  exit 2
}
set skew_floor $::env(SKEW_FLOOR)
set hold_count $::env(HOLD_COUNT)
source [file join [file dirname [info script]] flat_load.tcl]

# CLOCK ARRIVALS
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    stop "no clock arrival at [name $pin]"
  }
  list [sta::time_sta_ui [$path arrival]] $path
}

# The clock path of a sink, from the port: the top's cells by name, then the lane's cells after the lane's name
proc branch {pin side} {
  lassign [arrival $pin $side] latency path
  set cells {}
  set lane ""
  foreach step [lreverse [$path pins]] {
    if {[$step is_top_level_port] || [get_property $step direction] ne "output"} continue
    set cell [name [$step instance]]
    if {[regexp {^(g_lane\[\d+\]\.u_lane)/(.*)$} $cell -> lane_name inner]} {
      if {$lane eq ""} {
        set lane $lane_name
        lappend cells "$lane_name:"
      }
      lappend cells $inner
    } else {
      lappend cells $cell
    }
  }
  join $cells " > "
}

proc clock_pin {data_pin} {
  set inst [$data_pin instance]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  stop "no clock pin on [name $inst]"
}

# WORST HOLD PATHS
set ends [find_timing_paths -path_delay min -group_path_count $hold_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 \
  [expr {$hold_count - 1}]]
if {![llength $ends]} {
  stop "no hold path"
}
set table [open $reports/hold_paths.tsv w]
puts $table [join {slack_ps launch capture launch_ps capture_ps crpr_ps data_ps launch_clock capture_clock} \t]
foreach end $ends {
  set from_pin [[lindex [$end points] 0] pin]
  set to_pin [$end pin]
  if {[$from_pin is_top_level_port]} {
    set launch_ps ""
    set launch_branch "port"
    set data ""
    set launch_name [name $from_pin]
  } else {
    set launch_clock [clock_pin $from_pin]
    set launch_ps [lindex [arrival $launch_clock min] 0]
    set launch_branch [branch $launch_clock min]
    set data [format %.1f [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch_ps}]]
    set launch_ps [format %.1f $launch_ps]
    set launch_name [name [$from_pin instance]]
  }
  set capture_clock [clock_pin $to_pin]
  puts $table [join [list [ps [$end slack]] $launch_name [name $to_pin] $launch_ps \
    [format %.1f [sta::time_sta_ui [$end target_clk_delay]]] [ps [$end check_crpr]] $data $launch_branch \
    [branch $capture_clock max]] \t]
}
close $table
foreach limit {10 20} {
  set count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]]
  puts "hold endpoints under $limit ps: $count"
}

# LEAVES OF THE TOP'S TREE
# Every cell of the top that drives register clock pins, with the arrival at its output and at those pins, and the
# worst setup and hold slack at those registers' pins
set leaves [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[string match g_lane* [name $pin]] || [string match ICG* [get_property [$pin instance] ref_name]]} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    stop "the clock net of [name $pin] has [llength $driver] drivers"
  }
  dict lappend leaves [name $driver] $pin
}
set table [open $reports/leaves.tsv w]
puts $table [join {driver cell sinks fanout out_early_ps out_late_ps early_min_ps early_max_ps late_min_ps late_max_ps\
  setup_ps hold_ps clock modules} \t]
dict for {driver sinks} $leaves {
  set driver_pin [get_pins $driver]
  set early {}
  set late {}
  set setup {}
  set hold {}
  foreach sink $sinks {
    lappend early [lindex [arrival $sink min] 0]
    lappend late [lindex [arrival $sink max] 0]
    foreach pin [get_pins -of_objects [$sink instance]] {
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        lappend setup $slack
      }
      if {[get_property $pin direction] eq "input"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
          lappend hold $slack
        }
      }
    }
  }
  if {![llength $setup] || ![llength $hold]} {
    stop "no timed path at the registers of $driver"
  }
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]]
  set modules [lsort -unique [lmap sink $sinks {regsub {(\.[^.]*)?\.[^.]*$} [name [$sink instance]] ""}]]
  puts $table [join [list [name [$driver_pin instance]] [get_property [$driver_pin instance] ref_name] \
    [llength $sinks] $fanout [format %.1f [lindex [arrival $driver_pin min] 0]] \
    [format %.1f [lindex [arrival $driver_pin max] 0]] [format %.1f [tcl::mathfunc::min {*}$early]] \
    [format %.1f [tcl::mathfunc::max {*}$early]] [format %.1f [tcl::mathfunc::min {*}$late]] \
    [format %.1f [tcl::mathfunc::max {*}$late]] [format %.1f [tcl::mathfunc::min {*}$setup]] \
    [format %.1f [tcl::mathfunc::min {*}$hold]] [branch $driver_pin max] [join $modules ,]] \t]
}
close $table

# TRUNK
set table [open $reports/trunk.tsv w]
puts $table [join {buffer early_ps late_ps} \t]
foreach buffer [get_cells {clock_root_buffer clock_half_*_buffer clock_column_*_buffer}] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  puts $table [join [list [name $buffer] [format %.1f [lindex [arrival $output min] 0]] \
    [format %.1f [lindex [arrival $output max] 0]]] \t]
}
close $table
# SKEW ACROSS A LANE'S EDGE
# The skew is worked out without uncertainty, as in flat_timing.tcl
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set table [open $reports/skew_paths.tsv w]
puts $table [join {way check skew_ps slack_ps launch capture launch_ps capture_ps crpr_ps launch_clock capture_clock} \t]
set count 0
set channel [open $::env(CROSSING)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line way check skew slack from to
  if {abs($skew) <= $skew_floor} continue
  set delay [dict get {setup max hold min} $check]
  set launch_side [dict get {setup max hold min} $check]
  set capture_side [dict get {setup min hold max} $check]
  set from_pin [get_pins $from]
  set to_pin [get_pins $to]
  set end [lindex [find_timing_paths -from $from_pin -to $to_pin -path_delay $delay] 0]
  if {$end eq ""} {
    stop "no $check path from $from to $to"
  }
  set launch_clock [clock_pin $from_pin]
  set capture_clock [clock_pin $to_pin]
  puts $table [join [list $way $check $skew $slack [name [$from_pin instance]] [name [$to_pin instance]] \
    [format %.1f [lindex [arrival $launch_clock $launch_side] 0]] \
    [format %.1f [lindex [arrival $capture_clock $capture_side] 0]] [ps [$end check_crpr]] \
    [branch $launch_clock $launch_side] [branch $capture_clock $capture_side]] \t]
  incr count
}
close $channel
close $table
puts "skew paths over $skew_floor ps: $count"
puts "wrote skew_paths.tsv, hold_paths.tsv, [dict size $leaves] leaves and the trunk to $reports"

# Flat timing of the block with every lane copy under its own instance, one corner a session. Environment: CORNER,
# LIBS (cells first, the SRAM last), NETLISTS, LANE_SPEF, TOP_SPEF, SDC and REPORTS. Exits with 1 on a miss and with 2
# on an input that can't be read.
set start [clock seconds]
set skew_limit 120                      ;# core_clk skew across the hierarchy, ps
set misses 0

source [file join [file dirname [info script]] flat_load.tcl]
file delete $reports/crossing.rpt

# SLACK
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    stop "no constrained $check path"
  }
  set slack [$worst slack]
  puts [format "%-5s worst %8s ps  %s -> %s" $check [ps $slack] \
    [name [get_property $worst startpoint]] [name [get_property $worst endpoint]]]
  if {$slack < 0} {
    miss "$check slack [ps $slack] ps"
  }
  report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/$check.rpt
}

# CLOCK ARRIVAL AT EVERY SINK
# Registers on the rising edge of core_clk, SRAM clock pins among them; clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  stop "core_clk reaches no register"
}
if {[llength [all_registers -fall_clock core_clk -edge_triggered]]} {
  stop "registers on the falling edge of core_clk, which this script does not measure"
}

set latency [dict create]
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      stop "no core_clk arrival at [name $pin]"
    }
    dict set latency $pin $side [$path arrival]
  }
}

set sink_file [open $reports/sinks.txt w]
puts $sink_file "# sink, early and late core_clk arrival in ps"
dict for {pin times} $latency {
  puts $sink_file "[name $pin] [ps [dict get $times min]] [ps [dict get $times max]]"
}
close $sink_file

# Spread of the early and of the late arrivals over all sinks, and apart for the top's own and the lanes'
proc spread {pins side} {
  set low ""
  set high ""
  foreach pin $pins {
    set time [dict get $::latency $pin $side]
    if {$low eq "" || $time < [lindex $low 0]} {
      set low [list $time $pin]
    }
    if {$high eq "" || $time > [lindex $high 0]} {
      set high [list $time $pin]
    }
  }
  list {*}$low {*}$high
}

set lane_names [lmap lane $lane_cells {name $lane}]
set lane_sinks {}
set top_sinks {}
foreach pin $sinks {
  if {[lindex [split [name $pin] /] 0] in $lane_names} {
    lappend lane_sinks $pin
  } else {
    lappend top_sinks $pin
  }
}
puts "sinks: [llength $sinks], [llength $top_sinks] in the top and [llength $lane_sinks] in the lanes"
foreach side {min max} {
  set label [dict get {min early max late} $side]
  foreach {group pins} [list all $sinks top $top_sinks lanes $lane_sinks] {
    if {![llength $pins]} continue
    lassign [spread $pins $side] low low_pin high high_pin
    puts [format "latency %-5s %-5s min %7s  max %7s  spread %6s ps  (%s, %s)" $label $group [ps $low] [ps $high] \
      [ps [expr {$high - $low}]] [name $low_pin] [name $high_pin]]
    if {$group eq "all" && [sta::time_sta_ui [expr {$high - $low}]] > $skew_limit} {
      miss "$label core_clk arrival spreads [ps [expr {$high - $low}]] ps over all sinks (at most $skew_limit)"
    }
  }
}

# PATHS ACROSS A LANE'S EDGE
set lane_pins [dict create into [get_pins -of_objects $lane_cells -filter "direction == input"] \
  out [get_pins -of_objects $lane_cells -filter "direction == output"]]
dict for {way pins} $lane_pins {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      stop "no $check path $way a lane"
    }
    puts [format "%-4s lane %-5s worst %8s ps  %s -> %s" $way $check [ps [$worst slack]] \
      [name [get_property $worst startpoint]] [name [get_property $worst endpoint]]]
    report_checks -through $pins -path_delay $delay -format full_clock_expanded >> $reports/crossing.rpt
  }
}

# SKEW ACROSS A LANE'S EDGE
# The worst path from a sink of the tree to each endpoint that a lane pin leads to or from, setup and hold. Clock gates
# are no endpoints here, since they sit ahead of their registers by design. A path's skew is its capture clock's latency
# less its launch clock's, as the check uses them (derated, common path credited). It is worked out from the required
# time with the uncertainty taken off, since timers differ in how their own skew of a path counts that and the credit.
# Paths between lanes and top are single-cycle on the rising edge of core_clk, so setup is checked one period on.
set sink_pins [dict create]
foreach pin $sinks {
  dict lappend sink_pins [name [$pin instance]] $pin
}

# The SRAM's read clock launches its data and its write clock none
proc launch_latency {from side} {
  foreach pin [dict get $::sink_pins [name [$from instance]]] {
    if {[llength [get_timing_edges -from $pin -to $from]]} {
      return [dict get $::latency $pin $side]
    }
  }
  stop "no clock pin launches [name $from]"
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set report [open $reports/crossing.txt w]
puts $report "# way, check, skew and slack without uncertainty in ps, launch, capture"
dict for {way pins} $lane_pins {
  foreach {check delay sign} {setup max 1 hold min -1} {
    set ends [find_timing_paths -from $sinks -through $pins -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1]
    set skewed ""
    set counted 0
    foreach end $ends {
      set from [get_property $end startpoint]
      set to [get_property $end endpoint]
      if {![$end is_check] || [$end is_path_delay] || [$from is_top_level_port]
          || ![dict exists $sink_pins [name [$from instance]]]
          || ![dict exists $sink_pins [name [$to instance]]]} continue
      incr counted
      set target [[$end target_clk_edge] time]
      if {$check eq "setup"} {
        set target [expr {$target + [[$end target_clk] period]}]
      }
      set capture [expr {[$end data_required_time] - $target + $sign * [$end margin]}]
      set skew [expr {$capture - [launch_latency $from $delay]}]
      puts $report "$way $check [ps $skew] [ps [$end slack]] [name $from] [name $to]"
      if {$skewed eq "" || abs($skew) > abs([lindex $skewed 0])} {
        set skewed [list $skew $end]
      }
    }
    if {$skewed eq ""} {
      stop "no $check path between registers $way a lane"
    }
    lassign $skewed skew end
    puts [format "%-4s lane %-5s skew  %8s ps  %s -> %s  (%d paths)" $way $check [ps $skew] \
      [name [get_property $end startpoint]] [name [get_property $end endpoint]] $counted]
    if {abs([sta::time_sta_ui $skew]) > $skew_limit} {
      miss "$check skew [ps $skew] ps on a path $way a lane (at most $skew_limit)"
    }
  }
}
close $report

# RESULT
set seconds [expr {[clock seconds] - $start}]
if {$misses} {
  puts "FAIL flat timing at $corner, $misses misses, $seconds s"
  exit 1
}
puts "PASS flat timing at $corner, $seconds s"

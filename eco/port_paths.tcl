# Setup slack of every transport port in flat timing, by channel and direction, with the worst paths in full. Sourced
# environment as for scripts/flat_load.tcl, and PORT_REPORT for the table of ports.
set misses 0
source [file join $::env(PROJECT_DIR) scripts/flat_load.tcl]

# PORT SLACK
set table [open $::env(PORT_REPORT) w]
puts $table "# port, direction, channel, worst setup slack in ps, worst hold slack in ps, far end of the worst setup path"
set summary [dict create]
foreach port [get_ports tp_*] {
  set port_name [name $port]
  if {![regexp {^tp_(eg|in)(\d)_} $port_name -> group channel]} {
    stop "unread port name $port_name"
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set setup [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    set far endpoint
  } else {
    set setup [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
    set far startpoint
  }
  if {$setup eq "" || $hold eq ""} {
    stop "no constrained path through $port_name"
  }
  set setup_slack [sta::time_sta_ui [$setup slack]]
  set hold_slack [sta::time_sta_ui [$hold slack]]
  puts $table [format "%s %s %s %.1f %.1f %s" $port_name $direction $channel $setup_slack $hold_slack \
    [name [get_property $setup $far]]]
  set key "$channel $direction"
  dict lappend summary $key $setup_slack
  dict lappend holds $key $hold_slack
}
close $table

foreach key [lsort [dict keys $summary]] {
  set slacks [lsort -real [dict get $summary $key]]
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
  set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {$slack < 0 ? $slack : 0}}]]
  puts [format "channel %s %-6s ports %3d  worst setup %+7.1f ps  failing %3d  total %+9.1f ps  worst hold %+6.1f ps" \
    {*}$key [llength $slacks] [lindex $slacks 0] $failing $total [lindex [lsort -real [dict get $holds $key]] 0]]
}

# Worst setup path of every SerDes and transport port, timed flat as by flat_timing.tcl, with its register, clock
# latency and the pins and nets it runs through. Environment: as flat_timing.tcl. Writes REPORTS/port_paths.tsv and
# exits with 2 on an input that can't be read or a port without a path.
set misses 0
source [file join [file dirname [info script]] flat_load.tcl]

# REGISTER CLOCK PINS
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [name [$pin instance]] $pin
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    stop "no clock arrival at [name $pin]"
  }
  $path arrival
}

# WORST PATH OF EACH PORT
set ports [get_ports {sd_* tp_*}]
if {![llength $ports]} {
  stop "no sd_ or tp_ port"
}
set table [open $reports/port_paths.tsv w]
puts $table [join {port direction slack_ps delay_ps register clock_ps pins nets} \t]
foreach port $ports {
  set direction [get_property $port direction]
  set way [dict get {input -from output -to} $direction]
  set end [lindex [find_timing_paths $way $port -path_delay max -group_path_count 1] 0]
  if {$end eq ""} {
    stop "no setup path [string range $way 1 end] [name $port]"
  }
  # The path's methods, since get_property stops reading path points after about a thousand paths in one session
  set points [$end points]
  set first [sta::time_sta_ui [[lindex $points 0] arrival]]
  set last [sta::time_sta_ui [[lindex $points end] arrival]]
  set pins {}
  set nets {}
  foreach point $points {
    set pin [$point pin]
    lappend pins [name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [name $net] ni $nets} {
      lappend nets [name $net]
    }
  }

  # Inputs end at a register, outputs start at one. The delay runs from the pin to the register's data pin, or from
  # the register's clock pin to the pin.
  if {$direction eq "input"} {
    set register [name [[$end pin] instance]]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set delay [expr {$last - $first}]
  } else {
    set register [name [[[lindex $points 0] pin] instance]]
    if {![dict exists $clock_pin $register]} {
      stop "[name $port] starts at [name [[lindex $points 0] pin]], which is no register"
    }
    set clock [sta::time_sta_ui [late_arrival [dict get $clock_pin $register]]]
    set delay [expr {$last - $clock}]
  }
  puts $table [join [list [name $port] $direction [ps [$end slack]] [format %.1f $delay] \
    $register [format %.1f $clock] [join $pins ,] [join $nets ,]] \t]
}
close $table
puts "wrote $reports/port_paths.tsv, [llength $ports] ports"

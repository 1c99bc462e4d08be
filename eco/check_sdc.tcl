set misses {}

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

# DESIGN AND CONSTRAINTS
foreach file [concat $::env(LIBS) [list $::env(NETLIST) $::env(SDC)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach command [concat [lmap lib $::env(LIBS) {list read_liberty $lib}] [list \
    [list read_verilog $::env(NETLIST)] [list link_design $::env(DESIGN)] [list read_sdc $::env(SDC)]]] {
  if {[catch $command message]} {
    stop "$command: $message"
  }
}

# Written back in ps, whatever time unit the libraries set
set_cmd_units -time ps
write_sdc $::env(WRITTEN)

# PORT DELAYS AS WRITTEN
# The written file is run in an interpreter of its own, in which the two delay commands record each port's delays by
# edge and side, and every other command does nothing.
set reader [interp create]
$reader eval {
  set delays {}
  proc unknown {args} {}
  proc get_ports {args} { lindex $args end }
  proc get_pins {args} { lindex $args end }
  proc get_clocks {args} { lindex $args end }
  proc record {kind args} {
    set edges {rise fall}
    set sides {max min}
    set clock ""
    set clock_edge rise
    set value ""
    set ports {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -rise - -fall { set edges [string range $word 1 end] }
        -max - -min { set sides [string range $word 1 end] }
        -clock { set clock [lindex $args [incr index]] }
        -clock_fall { set clock_edge fall }
        -reference_pin { incr index }
        -add_delay - -network_latency_included - -source_latency_included {}
        default {
          if {$value eq ""} {
            set value $word
          } else {
            set ports [concat {*}$word]
          }
        }
      }
    }
    foreach port $ports {
      foreach edge $edges {
        foreach side $sides {
          dict lappend ::delays $port [list $kind $edge $side $value $clock $clock_edge]
        }
      }
    }
  }
  interp alias {} set_input_delay {} record input
  interp alias {} set_output_delay {} record output
}
set channel [open $::env(WRITTEN)]
set written [read $channel]
close $channel
if {[catch {$reader eval $written} message]} {
  stop "cannot read back $::env(WRITTEN): $message"
}
set delays [$reader eval {set delays}]

# CHECK
set wanted [dict create max $::env(MAX_DELAY) min $::env(MIN_DELAY)]
set ports [get_ports $::env(PORTS)]
if {![llength $ports]} {
  stop "no port matches $::env(PORTS)"
}
set counts [dict create input 0 output 0]
foreach port $ports {
  set name [get_full_name $port]
  set kind [get_property $port direction]
  if {$kind ni {input output}} {
    lappend misses "$name is an $kind port"
    continue
  }
  dict incr counts $kind
  set entries [expr {[dict exists $delays $name] ? [dict get $delays $name] : {}}]
  foreach side {max min} {
    foreach edge {rise fall} {
      set found [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 \
        [lsearch -all -inline -index 2 $entries $side] $edge] $kind]
      set text "$name $kind delay -$side $edge"
      if {![llength $found]} {
        lappend misses "$text is not set"
        continue
      }
      foreach entry $found {
        lassign $entry - - - value clock clock_edge
        if {$clock ne $::env(CLOCK) || $clock_edge ne "rise"} {
          lappend misses "$text counts from the $clock_edge edge of '$clock', not of $::env(CLOCK)"
        } elseif {abs($value - [dict get $wanted $side]) > 0.001} {
          lappend misses "$text is $value ps, not [dict get $wanted $side]"
        }
      }
      if {[llength $found] > 1} {
        lappend misses "$text is set [llength $found] times"
      }
    }
  }
}

# RESULT
set summary "[llength $ports] ports $::env(PORTS) ([dict get $counts input] inputs, [dict get $counts output] outputs)\
  in $::env(SDC)"
foreach miss [lrange $misses 0 19] {
  puts "MISS $miss"
}
if {[llength $misses] > 20} {
  puts "MISS and [expr {[llength $misses] - 20}] more"
}
if {[llength $misses]} {
  puts "FAIL $summary: [llength $misses] port delays differ from $::env(MAX_DELAY) ps max and $::env(MIN_DELAY) ps min"
  exit 1
}
puts "PASS $summary: $::env(MAX_DELAY) ps max and $::env(MIN_DELAY) ps min on $::env(CLOCK), rise and fall"

# RESET VALUES
# reset_values holds the reset ports at their active levels and scan_en at 0, and lets the timing engine's constant
# propagation find the flops that reset sets, with the value of each one's QN: those with a constant D behind open clock
# gates, or an active set or clear pin. Only the reset network (synchronizers and registered copies, which read nothing
# but the reset) passes its values on, a clock edge a round, because a flop that loads reset-held values in reset can
# load unknown ones after it.

proc reset_pin_value {inst pin} {
  sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$pin"]
}

# Clock gates between a flop and its clock port are open in reset
proc reset_clock_open {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[reset_pin_value $inst ENA] ne "1" && [reset_pin_value $inst SE] ne "1"} {
        return 0
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Ports, flops and blocks that drive a net through logic
proc reset_sources {net} {
  set sources {}
  set seen {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set sources "port [$bterm getName]" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set sources "inst [$driver getName]" 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  dict keys $sources
}

proc reset_values {resets} {
  set block [ord::get_db_block]
  set held {}
  foreach {port level} [concat $resets {scan_en 0}] {
    set_case_analysis $level [get_ports $port]
    lappend held [get_ports $port]
  }

  # Flops with their set and clear pins, each with its active level and the QN that it gives
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    if {[$inst findITerm QN] eq "NULL"} {
      error "Flop [$inst getName] has no QN pin"
    }
    set controls {}
    foreach arcs [[sta::find_liberty_cell [$master getName]] timing_arc_sets] {
      if {[$arcs role] eq "Reg Set/Clr"} {
        set arc [lindex [$arcs timing_arcs] 0]
        lappend controls [list [[$arcs from] name] [expr {[$arc from_edge_name] eq "rise"}] \
          [expr {[$arc to_edge_name] eq "rise"}]]
      }
    }
    lappend flops $inst [lsort -unique $controls]
  }

  # Clock edges in reset
  set values {}
  set network {}
  while 1 {
    set passed 0
    foreach {inst controls} $flops {
      set name [$inst getName]
      if {![dict exists $values $name]} {
        set value ""
        foreach control $controls {
          lassign $control pin active output
          if {[reset_pin_value $inst $pin] eq $active} {
            set value $output
          }
        }
        if {$value eq ""} {
          set d [reset_pin_value $inst D]
          if {$d in {0 1} && [reset_clock_open [[$inst findITerm CLK] getNet]]} {
            set value [expr {1 - $d}]
          }
        }
        if {$value eq ""} {
          continue
        }
        dict set values $name $value
      }
      if {[dict exists $network $name]} {
        continue
      }
      set from_reset 1
      foreach pin [concat D [lmap control $controls {lindex $control 0}]] {
        foreach source [reset_sources [[$inst findITerm $pin] getNet]] {
          lassign $source kind source_name
          if {$kind eq "port" ? ![dict exists $resets $source_name] : ![dict exists $network $source_name]} {
            set from_reset 0
          }
        }
      }
      if {$from_reset} {
        dict set network $name 1
        set_case_analysis [dict get $values $name] [get_pins "$name/QN"]
        lappend held [get_pins "$name/QN"]
        set passed 1
      }
    }
    if {!$passed} {
      break
    }
  }

  foreach object $held {
    unset_case_analysis $object
  }
  puts "Reset sets [dict size $values] of [expr {[llength $flops] / 2}] flops, [dict size $network] of them in the reset network"
  return $values
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own for its two clock pins (25 fF each), beside the leaf buffer of its former clock net
# that stands nearest to it and on the same parent net, so that it is clocked with the registers of that leaf. On the
# leaf net itself the pins doubled the load and slowed the leaf's registers by 70 ps. The buffer is a BUFx12f whatever
# the leaf's size: a copy of a BUFx4 leaf took 79 ps to drive the two pins, and the SRAMs then came 47 ps after the
# lane's last register, which the view's insertion delay and so the top's tree followed.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match *DF* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set srams {}
foreach entry $::sram_clocks {
  lassign $entry name pin root
  dict lappend srams $name [list $pin $root]
}
set sram_clock_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set root [lindex $pins 0 1]
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set best ""
  foreach leaf [clock_leaves [$block findNet $root]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_clock_cell sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s beside %s, %.1f um away" $name [$buffer getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  incr index
}

source $::env(FLOW_DIR)/common/cts_repair.tcl

# SCAN CHAINS
# Chains are stitched by place once global placement has spread the cells. The level's hook sets ::scan_chains, a list of
# {chain clock part}: chain is the index of its scan_in and scan_out ports, clock the port that clocks every flop of it,
# and part west, east or all of that clock's flops, split at their median x. Each chain leaves its scan_in pin, runs out
# along the upper half of columns 2 um wide and back along the lower half, so that it ends near where it started.
# ::scan_resets gives each reset port with its active level. Every chain ends on a flop that reset sets, so that
# scan_out is known after reset in functional mode.
set block [ord::get_db_block]
set column_width 2.0

source $::env(FLOW_DIR)/common/scan_trace.tcl
source $::env(FLOW_DIR)/common/scan_reset.tcl

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Out along the upper half of each column and back along the lower half, from the column next to x0 outwards
proc loop_order {flops x0 width} {
  set columns {}
  foreach entry $flops {
    lassign $entry inst x y
    dict lappend columns [expr {int(abs($x - $x0) / $width)}] $entry
  }
  set outward {}
  set inward {}
  set visit 0
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -decreasing -index 2 [dict get $columns $column]]
    set half [expr {([llength $members] + 1) / 2}]
    set upper [lrange $members 0 [expr {$half - 1}]]
    if {$visit % 2} {
      set upper [lreverse $upper]
    }
    lappend outward {*}$upper
    lappend inward [lrange $members $half end]
    incr visit
  }
  set order $outward
  set visit 0
  foreach lower [lreverse $inward] {
    if {$visit % 2} {
      set lower [lreverse $lower]
    }
    lappend order {*}$lower
    incr visit
  }
  return $order
}

proc median_x {flops} {
  set xs [lsort -real [lmap entry $flops {lindex $entry 1}]]
  lindex $xs [expr {[llength $xs] / 2}]
}

proc split_at {flops x} {
  set west {}
  set east {}
  foreach entry $flops {
    if {[lindex $entry 1] < $x} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  list $west $east
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output port behind a net, through buffers and inverters
proc drives_output {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      if {[drives_output [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc distance {from to} {
  expr {abs([lindex $from end-1] - [lindex $to end-1]) + abs([lindex $from end] - [lindex $to end])}
}

# Buffer between a scan port and its chain, next to the pin
proc port_buffer {name from_net to_net bterm} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FLOPS BY CLOCK
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "Scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend by_clock $clock [list $inst {*}[centre $inst]]
}

# STITCHING
set reset_set [reset_values $::scan_resets]
set listed 0
foreach chain $::scan_chains {
  lassign $chain index clock part
  set flops [dict get $by_clock $clock]
  set middle [median_x $flops]
  switch $part {
    west {
      set order [loop_order [lindex [split_at $flops $middle] 0] $middle $column_width]
    }
    east {
      set order [loop_order [lindex [split_at $flops $middle] 1] $middle $column_width]
    }
    all {
      set pin_x [lindex [pin_centre [$block findBTerm "scan_in\[$index\]"]] 0]
      lassign [split_at $flops $pin_x] west east
      set order [concat [loop_order $west $pin_x $column_width] [loop_order $east $pin_x $column_width]]
    }
  }

  # Last flop
  # Of the flops that reset sets, the one that adds the least wire when moved to the end, on a tie the latest. Port
  # registers are left out, since their outputs have budgets of their own.
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set head [pin_centre $scan_in]
  set tail [pin_centre $scan_out]
  set last [lindex $order end]
  set best ""
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    if {[dict exists $reset_set [$inst getName]] && ![drives_output [[$inst findITerm QN] getNet]]} {
      if {$position == [llength $order] - 1} {
        set added 0.0
      } else {
        set before [expr {$position ? [lindex $order $position-1] : $head}]
        set after [lindex $order $position+1]
        set added [expr {[distance $before $after] - [distance $before $entry] - [distance $entry $after] \
          + [distance $last $entry] + [distance $entry $tail] - [distance $last $tail]}]
      }
      if {$best eq "" || $added <= $least + 1e-6} {
        set best $position
        set least $added
      }
    }
    incr position
  }
  if {$best eq ""} {
    error "Scan chain $index on $clock ($part) holds no flop that reset sets"
  }
  set ending [lindex $order $best]
  set order [concat [lreplace $order $best $best] [list $ending]]

  # Head: scan_in through a port buffer
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_head_$index"]
  port_buffer "scan_in_buffer_$index" $port_net $previous $scan_in

  foreach entry $order {
    set si [[lindex $entry 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  # Tail: the tie cell that held scan_out low gives way to a port buffer
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $scan_out connect $out_net
  port_buffer "scan_out_buffer_$index" $previous $out_net $scan_out

  puts [format "Scan chain %d on %s (%s): %d flops, ending on %s from %d places before the end, %.1f um more wire" \
    $index $clock $part [llength $order] [[lindex $ending 0] getName] [expr {[llength $order] - 1 - $best}] $least]
  incr listed [llength $order]
}

set total [tcl::mathop::+ {*}[lmap {clock flops} $by_clock {llength $flops}]]
if {$listed != $total} {
  error "Scan chains hold $listed of $total scan flops"
}

# The port buffers came after the grid, so their rails are joined here
global_connect

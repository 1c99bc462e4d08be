# Holds a placed level to its floorplan and scan targets. Environment: LEVEL (sas_lane or sas_link), DEF, and LEFS
# (technology first). Prints one line for each failed rule and exits with 1 if there is any.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set level $::env(LEVEL)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc box {shape} {
  list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]
}

# SETTINGS
# The flow's top routing layer must be the one that the sign-off limits allow.
proc setting {file name} {
  set text [read [open $file]]
  if {![regexp -line "^export $name *\\??= *(.*)\$" $text -> value]} {
    return ""
  }
  string trim $value
}
proc limit {file key} {
  set text [read [open $file]]
  if {![regexp -line "^$key *= *\"(\[^\"\]*)\"" $text -> value]} {
    return ""
  }
  return $value
}
set top_layer [setting flow/$level/config.mk MAX_ROUTING_LAYER]
set allowed [limit signoff/$level.limits.toml top_layer]
set supply_allowed [limit signoff/$level.limits.toml top_supply_layer]
if {$top_layer ne $allowed} {
  fail "routing layers: the flow routes up to '$top_layer', the limits allow '$allowed'"
}

# OUTLINE
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "outline: die %.3f x %.3f um, utilization %.1f%% (cells, taps and macros over the core)" \
  $die_width $die_height $utilization]

if {$level eq "sas_lane"} {
  # The lane starts at 56%. Scan, repair and buffers may add up to 12 points by the end of placement.
  if {$utilization < 55.0 || $utilization > 68.0} {
    fail [format "utilization %.1f%% lies outside 55 to 68%%" $utilization]
  }
} else {
  set ratio [expr {$die_width / $die_height}]
  if {$ratio < 1.8 || $ratio > 2.2} {
    fail [format "outline %.2f:1, not about 2:1 with the long edge north" $ratio]
  }
}

# MACROS AND KEEP-OUTS
# No cell may stand within the halo of a macro; a cell may abut the halo.
set halo [expr {0.54 - 0.001}]
foreach macro $macros {
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "macro [$macro getName] leaves the core"
  }
  foreach inst $cells {
    lassign [box [$inst getBBox]] a0 b0 a1 b1
    if {$a1 > $x0 - $halo && $a0 < $x1 + $halo && $b1 > $y0 - $halo && $b0 < $y1 + $halo} {
      fail "cell [$inst getName] stands in the halo of [$macro getName]"
      break
    }
  }
}

if {$level eq "sas_lane"} {
  # Four upright SRAMs on the south edge in pairs, MY to the west of R0, facing each other across a channel.
  set srams [lsort -real -index 1 [lmap macro $macros {list $macro [lindex [box [$macro getBBox]] 0]}]]
  if {[llength $srams] != 4} {
    fail "the lane holds [llength $srams] SRAMs, not 4"
  }
  set index 0
  foreach entry $srams {
    set sram [lindex $entry 0]
    lassign [box [$sram getBBox]] x0 y0 x1 y1
    set orient [$sram getOrient]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} {
      fail "SRAM [$sram getName] is $orient, its place in the row asks for $expected"
    }
    if {$y1 - $y0 < $x1 - $x0} {
      fail "SRAM [$sram getName] lies flat"
    }
    if {$y0 - $core_y0 > 0.1} {
      fail "SRAM [$sram getName] stands [format %.2f [expr {$y0 - $core_y0}]] um above the south core edge"
    }
    if {$index % 2} {
      set channel [expr {$x0 - $west_x1}]
      if {$channel < 14.0 || $channel > 17.0} {
        fail [format "the channel before SRAM %s is %.2f um wide, not about 15" [$sram getName] $channel]
      }
    }
    set west_x1 $x1
    incr index
  }
} else {
  # Lanes R0 in two rows, lane c + columns behind lane c, and channels of at most 12 um.
  set lanes {}
  foreach macro $macros {
    if {[regexp {(\d+)\D*$} [$macro getName] -> lane]} {
      dict set lanes $lane $macro
    }
  }
  set columns [expr {[dict size $lanes] / 2}]
  dict for {lane macro} $lanes {
    if {[$macro getOrient] ne "R0"} {
      fail "lane $lane is [$macro getOrient], not R0"
    }
    if {$lane < $columns} {
      lassign [box [$macro getBBox]] x0 y0 x1 y1
      lassign [box [[dict get $lanes [expr {$lane + $columns}]] getBBox]] a0 b0 a1 b1
      if {abs($a0 - $x0) > 0.01 || $b1 >= $y0} {
        fail "lane [expr {$lane + $columns}] does not stand behind lane $lane"
      } elseif {$y0 - $b1 > 12.0} {
        fail [format "the channel behind lane %d is %.2f um wide" $lane [expr {$y0 - $b1}]]
      }
      if {$lane + 1 < $columns} {
        set next [lindex [box [[dict get $lanes [expr {$lane + 1}]] getBBox]] 0]
        if {$next - $x1 > 12.0 || $next <= $x1} {
          fail [format "the channel between lanes %d and %d is %.2f um wide" $lane [expr {$lane + 1}] [expr {$next - $x1}]]
        }
      }
    }
  }

  # Sign-off's drop analysis takes a lane's current from its M5 straps along its middle row, so that row must lie
  # within 1 um of an M8 strap of each rail: the rear lanes' VSS read 1.63% with the nearest VSS strap 1.76 um away.
  set m8 [dict create VDD {} VSS {}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
          lassign [box $shape] -> low -> high
          dict lappend m8 [$net getName] [list $low $high]
        }
      }
    }
  }
  dict for {lane macro} $lanes {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2.0}]
    foreach net {VDD VSS} {
      set nearest ""
      foreach strap [dict get $m8 $net] {
        lassign $strap low high
        set distance [expr {$middle < $low ? $low - $middle : ($middle > $high ? $middle - $high : 0.0)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq ""} {
        fail "no $net strap on M8"
      } elseif {$nearest > 1.0} {
        fail [format "lane %d's middle row at %.2f um lies %.2f um from the nearest %s strap on M8" \
          $lane $middle $nearest $net]
      }
    }
  }
}

# PINS
# Every signal pin stands on the north edge, on a layer the level may route on.
set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set highest [lsearch $layers $top_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      if {abs($y1 - $die_y1) > 0.001} {
        fail "pin [$bterm getName] is not on the north edge"
      }
      if {[lsearch $layers [[$shape getTechLayer] getName]] > $highest} {
        fail "pin [$bterm getName] is on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# Supply wires stay at or below the level's top supply layer.
set highest_supply [lsearch $layers $supply_allowed]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [lsearch $layers [$layer getName]] > $highest_supply} {
        fail "supply net [$net getName] has wires on [$layer getName], above $supply_allowed"
        break
      }
    }
  }
}

# SCAN
# Every flop is a scan flop but those with an asynchronous clear and the synchronizers' stages, and every scan enable is
# reached from scan_en through buffers or an even number of inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc reaches_scan_en {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en" && !$inverted}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match *INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match *BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan 0
set plain {}
set synchronizers 0
set enables {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      fail "scan flop [$inst getName] has no scan enable"
    } else {
      dict set enables [$enable getName] $enable
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] has no scan input"
    }
  } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
    if {[string match {*u_sync_*.stage[12]*} [$inst getName]]} {
      incr synchronizers
    } else {
      lappend plain [$inst getName]
    }
  }
}
dict for {name net} $enables {
  if {![reaches_scan_en $net]} {
    fail "scan enable net $name does not come from scan_en"
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
}
puts "scan: $scan scan flops on [dict size $enables] scan enable nets, $synchronizers synchronizer flops off the chains"

# CHAINS
# Each chain runs from scan_in to scan_out of its index in one clock domain, and every scan flop is on exactly one chain.
source flow/common/scan_trace.tcl
set chained 0
foreach {index steps} [scan_trace] {
  set last [lindex $steps end]
  if {[lindex $last 0] ne "port" || [lindex $last 1] ne "scan_out\[$index\]"} {
    fail "scan chain $index does not reach scan_out\[$index\]"
  }
  set clocks {}
  set flops 0
  set blocks {}
  foreach step $steps {
    if {[lindex $step 0] eq "flop"} {
      dict set clocks [clock_source [[[$block findInst [lindex $step 1]] findITerm CLK] getNet]] 1
      incr flops
    } elseif {[lindex $step 0] eq "block"} {
      lappend blocks [lindex $step 1 0]
    }
  }
  if {[dict size $clocks] > 1} {
    fail "scan chain $index mixes the clocks [dict keys $clocks]"
  }
  incr chained $flops
  if {[llength $blocks]} {
    puts "scan chain $index: through [join $blocks {, }], $flops flops of this level"
  } else {
    puts "scan chain $index: $flops flops on [join [dict keys $clocks] {, }], [expr {[lindex $last 2] % 2 ? {inverting} : {not inverting}}]"
  }
}
if {$chained != $scan} {
  fail "the chains hold $chained of $scan scan flops"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0

# Threshold-voltage swap for an ECO on a routed database. An RVT or LVT cell and its SLVT twin share their outline and
# pin shapes, so a swap needs no placement or routing, only a new GDS. vt_swap_paths swaps every cell on the setup paths
# that end below a margin to SLVT, round after round, until none ends below it or no cell on those paths is left to
# swap. A faster cell can break hold, so after each round every swap on a hold path that ends below the hold margin,
# at any corner loaded, is taken back and barred. Cells of the clock network are left alone, since a swap there moves
# the tree's balance, and so are the cells under any of the skipped instances (the lanes in flat timing). Swaps are
# lists of instance name and new cell.

# The SLVT twin of a cell of the kit, or "" where the cell is SLVT already or has none
proc vt_swap_twin {cell_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell_name -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {![llength $twin]} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

proc vt_swap_on_clock {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc vt_swap_cell {inst cell_name} {
  set cell [get_lib_cells -quiet */$cell_name]
  if {![llength $cell]} {
    error "no cell $cell_name in the libraries read"
  }
  # A cell that the repair marked dont_touch keeps that mark, since a swap leaves its pins and wires as they are
  set block [expr {[info commands ord::get_db_block] ne "" ? [ord::get_db_block] : "NULL"}]
  set db_inst [expr {$block ne "NULL" ? [$block findInst [get_full_name $inst]] : "NULL"}]
  set kept [expr {$db_inst ne "NULL" && [$db_inst isDoNotTouch]}]
  if {$kept} {
    $db_inst setDoNotTouch 0
  }
  replace_cell $inst [lindex $cell 0]
  if {$kept} {
    $db_inst setDoNotTouch 1
  }
}

# Applies swaps and returns a dict from each swapped instance's name to its former cell. An instance that the design
# doesn't hold is an error, and one that already has its new cell is left out.
proc vt_swap_apply {swaps} {
  set former [dict create]
  foreach swap $swaps {
    lassign $swap name cell_name
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      error "the design holds no instance $name"
    }
    set old [get_property $inst ref_name]
    if {$old eq $cell_name} continue
    vt_swap_cell $inst $cell_name
    dict set former $name $old
  }
  return $former
}

# Takes back every swap in former that lies on a hold path ending below hold_margin_ps; returns the names taken back
proc vt_swap_guard_hold {former hold_margin_ps} {
  set undone {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $hold_margin_ps]
    set found {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $former $name] && $name ni $undone && $name ni $found} {
          lappend found $name
        }
      }
    }
    if {![llength $found]} {
      return $undone
    }
    foreach name $found {
      vt_swap_cell [get_cells $name] [dict get $former $name]
      lappend undone $name
    }
  }
  error "hold paths below $hold_margin_ps ps still hold swapped cells after 20 passes"
}

proc vt_swap_worst {delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    return "none"
  }
  format %+.1f [sta::time_sta_ui [$worst slack]]
}

# Applies a list of swaps found elsewhere under the hold guard, and returns those that stand
proc vt_swap_list {swaps hold_margin_ps} {
  set former [vt_swap_apply $swaps]
  set undone [vt_swap_guard_hold $former $hold_margin_ps]
  puts "vt swap list: [dict size $former] of [llength $swaps] applied, [llength $undone] taken back for hold;\
    worst setup [vt_swap_worst max] ps, hold [vt_swap_worst min] ps"
  set kept {}
  foreach swap $swaps {
    if {[dict exists $former [lindex $swap 0]] && [lindex $swap 0] ni $undone} {
      lappend kept $swap
    }
  }
  return $kept
}

proc vt_swap_paths {margin_ps hold_margin_ps skipped max_rounds} {
  set swaps {}
  set barred {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $margin_ps]
    if {![llength $ends]} {
      puts "vt swap round $round: no setup path ends below $margin_ps ps"
      return $swaps
    }
    set chosen [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $chosen $name] || $name in $barred || [lindex [split $name /] 0] in $skipped} continue
        set twin [vt_swap_twin [get_property $inst ref_name]]
        if {$twin eq "" || [vt_swap_on_clock $inst]} continue
        dict set chosen $name $twin
      }
    }
    if {![dict size $chosen]} {
      puts "vt swap round $round: [llength $ends] setup paths below $margin_ps ps, no cell on them left to swap"
      return $swaps
    }
    set former [vt_swap_apply [dict values [dict map {name twin} $chosen {list $name $twin}]]]
    set undone [vt_swap_guard_hold $former $hold_margin_ps]
    lappend barred {*}$undone
    dict for {name twin} $chosen {
      if {$name ni $undone} {
        lappend swaps [list $name $twin]
      }
    }
    puts [format "vt swap round %d: %d paths below %s ps, %d cells swapped, %d taken back for hold; worst setup %s ps,\
      hold %s ps" $round [llength $ends] $margin_ps [dict size $chosen] [llength $undone] [vt_swap_worst max] \
      [vt_swap_worst min]]
  }
  return $swaps
}

# Sizes and threshold swaps on late paths, for the ECO revision. A cell of the top on a setup path that ends below a
# margin may take its SLVT twin, which keeps its outline, or a larger SLVT drive of its own function, which needs room
# and new wires to its pins. A register may take its SLVT twin alone, which keeps its size; clock gates, clock buffers
# and every other cell that drives a clock keep theirs. After each round, a change that lies on a hold path below the
# hold margin is taken back and barred. Changes are lists of instance name and new cell.

# The cells of one function and threshold by drive, smallest first: BUFx2, BUFx3, BUFx4f and so on
proc upsize_family {cell_name} {
  if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $cell_name -> function drive fast vt]} {
    return {}
  }
  set family {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $function]x(\\d+)(f?)_ASAP7_75t_SL\$" $name -> size suffix]} {
      lappend family [list $name [expr {$size + ($suffix eq "f" ? 0.5 : 0)}]]
    }
  }
  lmap entry [lsort -real -index 1 -unique $family] {lindex $entry 0}
}

# Registers by their cell: the library's flip-flops, scan or not
proc upsize_register {inst} {
  regexp {^(SDF|DFF)} [get_property $inst ref_name]
}

proc upsize_skip {inst} {
  if {[get_property $inst ref_name] eq "sas_lane" || [string match g_lane*/* [get_full_name $inst]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin] && ([get_property $pin direction] ne "input" || ![upsize_register $inst])} {
      return 1
    }
  }
  return 0
}

proc upsize_replace {inst cell_name} {
  set cell [get_lib_cells -quiet */$cell_name]
  if {![llength $cell]} {
    error "no cell $cell_name in the libraries read"
  }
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

# The instances on a path, by its pins
proc upsize_path_insts {end} {
  set insts {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    lappend insts [$pin instance]
  }
  return $insts
}

proc upsize_worst {delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    return "none"
  }
  format %+.1f [sta::time_sta_ui [$worst slack]]
}

# Applies changes and returns a dict from each changed instance's name to its former cell
proc upsize_apply {changes} {
  set former [dict create]
  foreach change $changes {
    lassign $change name cell_name
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      error "the design holds no instance $name"
    }
    set old [get_property $inst ref_name]
    if {$old eq $cell_name} continue
    if {![dict exists $former $name]} {
      dict set former $name $old
    }
    upsize_replace $inst $cell_name
  }
  return $former
}

# Takes back every change in former that lies on a hold path below the margin; returns the names taken back
proc upsize_guard_hold {former hold_margin_ps} {
  set undone {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $hold_margin_ps]
    set found {}
    foreach end $ends {
      foreach inst [upsize_path_insts $end] {
        set name [get_full_name $inst]
        if {[dict exists $former $name] && $name ni $undone && $name ni $found} {
          lappend found $name
        }
      }
    }
    if {![llength $found]} {
      return $undone
    }
    foreach name $found {
      upsize_replace [get_cells $name] [dict get $former $name]
      lappend undone $name
    }
  }
  error "hold paths below $hold_margin_ps ps still hold changed cells after 20 passes"
}

# Applies a list of changes found elsewhere under the hold guard, and returns those that stand
proc upsize_list {changes hold_margin_ps} {
  set former [upsize_apply $changes]
  set undone [upsize_guard_hold $former $hold_margin_ps]
  puts "upsize list: [dict size $former] of [llength $changes] applied, [llength $undone] taken back for hold;\
    worst setup [upsize_worst max] ps, hold [upsize_worst min] ps"
  set kept {}
  foreach change $changes {
    if {[dict exists $former [lindex $change 0]] && [lindex $change 0] ni $undone} {
      lappend kept $change
    }
  }
  return $kept
}

proc upsize_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  # A register's clock pin counts its rising edge, which launches; its falling edge comes half a period later
  if {[sta::is_clock $pin]} {
    return [expr {$rise eq "" ? -1e30 : $rise}]
  }
  set fall [get_property $pin arrival_max_fall]
  expr {max($rise eq "" ? -1e30 : $rise, $fall eq "" ? -1e30 : $fall)}
}

proc upsize_end_slack {pin} {
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  expr {$end eq "" ? 1e30 : [$end slack]}
}

# Each changeable instance on a path with the delay of its stage: from its input pin on the path to the next cell's
# input pin, so that the wire that it drives counts
proc upsize_stages {end} {
  # The path lists its pins from the endpoint back to the startpoint; the stages run the other way
  set pins [[$end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [get_property $end endpoint]]} {
    set pins [lreverse $pins]
  }
  set stages {}
  for {set at 0} {$at < [llength $pins]} {incr at} {
    set pin [lindex $pins $at]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    if {[upsize_skip $inst] || [upsize_options $inst] eq ""} continue
    set next [lindex $pins [expr {$at + 2}]]
    if {$next eq ""} continue
    lappend stages [list $inst [expr {[upsize_arrival $next] - [upsize_arrival $pin]}]]
  }
  lsort -real -decreasing -index 1 $stages
}

# The cells to try for an instance: its SLVT twin and up to four larger SLVT drives of its function; for a register,
# its SLVT twin alone
proc upsize_options {inst} {
  set cell_name [get_property $inst ref_name]
  set options {}
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell_name -> stem]} {
    if {![llength [get_lib_cells -quiet */${stem}SL]]} {
      return {}
    }
    set cell_name ${stem}SL
    lappend options $cell_name
  }
  if {[upsize_register $inst]} {
    return $options
  }
  set family [upsize_family $cell_name]
  set at [lsearch -exact $family $cell_name]
  if {$at >= 0} {
    lappend options {*}[lrange $family [expr {$at + 1}] [expr {$at + 4}]]
  }
  return $options
}

# Rounds over the setup paths that end below the margin, the worst 300 in a round. On each, its eight stages of largest
# delay are tried one after the other with every option, timing the path's end; the best option stays if it gains at
# least a picosecond. The stages of largest delay are often large buffers before long wires, which no option speeds,
# so that fewer stages leave the gates behind them untried. Returns the changes that stand, in order.
proc upsize_paths {margin_ps hold_margin_ps max_rounds} {
  set changes {}
  set tried [dict create]
  set barred {}
  set gain_floor [sta::time_ui_sta 1.0]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $margin_ps]
    if {![llength $ends]} {
      puts "upsize round $round: no setup path ends below $margin_ps ps"
      return $changes
    }
    set former [dict create]
    set chosen_cell [dict create]
    foreach end [lrange $ends 0 299] {
      set end_pin [get_property $end endpoint]
      foreach stage [lrange [upsize_stages $end] 0 7] {
        set inst [lindex $stage 0]
        set name [get_full_name $inst]
        if {[dict exists $tried $name] || $name in $barred} continue
        dict set tried $name 1
        set old [get_property $inst ref_name]
        set best $old
        set best_slack [upsize_end_slack $end_pin]
        foreach option [upsize_options $inst] {
          upsize_replace $inst $option
          set slack [upsize_end_slack $end_pin]
          if {$slack > $best_slack + $gain_floor} {
            set best $option
            set best_slack $slack
          }
        }
        upsize_replace $inst $best
        if {$best ne $old} {
          dict set former $name $old
          dict set chosen_cell $name $best
        }
      }
    }
    if {![dict size $former]} {
      puts "upsize round $round: [llength $ends] setup paths below $margin_ps ps, no change gains on them"
      return $changes
    }
    set undone [upsize_guard_hold $former $hold_margin_ps]
    lappend barred {*}$undone
    dict for {name old} $former {
      if {$name ni $undone} {
        lappend changes [list $name [dict get $chosen_cell $name]]
      }
    }
    # An instance changed in this round may gain again once its neighbours have changed
    set tried [dict create]
    puts [format "upsize round %d: %d paths below %s ps, %d cells changed, %d taken back for hold; worst setup %s ps,\
      hold %s ps" $round [llength $ends] $margin_ps [dict size $former] [llength $undone] [upsize_worst max] \
      [upsize_worst min]]
  }
  return $changes
}

# A register's SLVT twin launches sooner, and the hold guard takes it back where the scan link from the register to
# the next register's scan input then falls below the hold margin at the fast corner. Such a twin is applied again
# with a buffer of buffer_cell ahead of each scan input below the margin, up to two a scan input, as long as only scan
# inputs fall below it; otherwise the twin is taken back for good, and any buffer placed for it stays, which only adds
# hold margin to a shift path. Returns the twins that stand.
proc upsize_scan_hold {changes kept hold_margin_ps buffer_cell} {
  set stand {}
  set buffers 0
  set refused 0
  foreach change $changes {
    if {$change in $kept} continue
    lassign $change name cell_name
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1 || ![upsize_register $inst]} continue
    set old [get_property $inst ref_name]
    if {$old eq $cell_name} continue
    upsize_replace $inst $cell_name
    set held 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set ends [find_timing_paths -from $inst -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $hold_margin_ps]
      if {![llength $ends]} {
        set held 1
        break
      }
      set scan_inputs {}
      foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin lib_pin_name] ne "SI"} {
          set scan_inputs {}
          break
        }
        lappend scan_inputs $pin
      }
      if {![llength $scan_inputs] || $pass == 2} break
      foreach pin $scan_inputs {
        insert_buffer -load_pins $pin -buffer_cell $buffer_cell -buffer_name eco_hold -net_name eco_hold
        incr buffers
      }
    }
    if {$held} {
      lappend stand $change
    } else {
      upsize_replace $inst $old
      incr refused
    }
  }
  puts "scan links: [llength $stand] register twins applied again with $buffers buffers ahead of scan inputs,\
    $refused taken back; worst setup [upsize_worst max] ps, hold [upsize_worst min] ps"
  return $stand
}

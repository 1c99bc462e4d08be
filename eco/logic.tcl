# LATE INPUTS TAKEN LAST
# The transport inputs that still miss setup at 370 ps after the sizes and swaps (tp_in{c}_ready, tp_eg{c}_valid and a
# few others) pass through up to seven levels of logic after the long wire from their moved pins. This step rewrites
# that logic without changing any register's next state, in two rounds, each on the setup paths that start at a
# transport input and end below ECO_LOGIC_MARGIN ps in the flow's timing:
#
# 1. Buffers out of such paths: delay buffers that the base's hold repair put there (instances named hold*), when the
#    input still had no long wire, and a buffer right behind another buffer that drives it alone (the first takes its
#    loads and, if it was stronger, its cell). Each stays out only while every hold path through its net keeps
#    ECO_HOLD_MARGIN ps. The joined nets are routed and extracted before the second round reads the paths again.
# 2. The late net is taken last. For each register input (or clock gate enable) E whose worst path runs from the late
#    net L through two gates or more, the logic between L and E is copied twice, once with L at 0 and once at 1, each
#    copy reduced by constant propagation from the cells' Liberty functions, and E then takes L ? F1 : F0 through one
#    gate. The copies of a late net's ends are shared. The complement of L comes from one inverter for every 12
#    selects or fewer, each at the middle of its selects. L's own loads are cut into parts of 12 or fewer in the same
#    way, each part beyond the one nearest L's driver behind a buffer at its middle, and a buffer that drives L is
#    made stronger for what stays on it.
#    Where the copies load a net from outside with two pins or more, a buffer takes those loads over, so that the
#    net's other loads keep their timing. The next state is the same function of the same registers and inputs, so
#    that the netlist stays equivalent to the RTL, and the old logic that nothing reads any more is removed. The
#    late nets are taken in order of their worst end, and no end is rewritten once ECO_LOGIC_CELLS cells would be
#    passed (the buffers of the last sentence come on top).
#
# The new cells are placed at the cells that they copy, or at the register that they feed, and the router's edit
# session legalizes and routes them. Writes ECO_OUTPUT.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
source $::env(ECO_ROUTE_TCL)

# LIBERTY FUNCTIONS
# Each master's output pins with their functions, or an empty list where any output has none (registers, clock gates,
# macros): only masters with functions on every output count as logic that can be copied.
array set logic_outputs {}
proc logic_master_outputs {master_name} {
  global logic_outputs
  if {[info exists logic_outputs($master_name)]} {
    return $logic_outputs($master_name)
  }
  set outputs {}
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell ne ""} {
    set input_names {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} {
        lappend input_names [get_name $pin]
      }
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} continue
      set function [get_property $pin function]
      # A register's or latch's output follows its internal state (IQ, IQN), which is no input
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
      if {$function eq "" || ![llength $names] || [llength [lmap name $names {expr {$name in $input_names ? [continue] : $name}}]]} {
        set outputs {}
        break
      }
      lappend outputs [get_name $pin] $function
    }
  }
  set logic_outputs($master_name) $outputs
  return $outputs
}

# The value of a function with its pins given as 0 or 1
proc logic_eval {function values} {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set expression [string map {* && + || ^ ^ ! !} $expression]
  if {[regexp {[^][A-Za-z0-9_ $&|!^()]} [string map {"dict get" ""} $expression]]} {
    error "unread function $function"
  }
  expr [subst $expression]
}

# What an output becomes with some inputs constant: {const V}, {net NET} for the input net that it follows, or {cell}
# where it needs a gate. inputs maps each input pin to {const V} or {net NET}.
proc logic_reduce {function inputs} {
  set free {}
  set fixed [dict create]
  dict for {pin value} $inputs {
    if {[lindex $value 0] eq "const"} {
      dict set fixed $pin [lindex $value 1]
    } else {
      lappend free $pin
    }
  }
  set count [llength $free]
  set outcomes {}
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values $fixed
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $free $bit] [expr {($code >> $bit) & 1}]
    }
    lappend outcomes [logic_eval $function $values]
  }
  if {[lsort -unique $outcomes] eq "0"} {
    return {const 0}
  }
  if {[lsort -unique $outcomes] eq "1"} {
    return {const 1}
  }
  for {set bit 0} {$bit < $count} {incr bit} {
    set follows 1
    for {set code 0} {$code < (1 << $count)} {incr code} {
      if {[lindex $outcomes $code] != (($code >> $bit) & 1)} {
        set follows 0
        break
      }
    }
    if {$follows} {
      return [dict get $inputs [lindex $free $bit]]
    }
  }
  return {cell}
}

# ODB TOPOLOGY
proc logic_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc logic_is_gate {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [llength [logic_master_outputs [$master getName]]] > 0}
}

# Delay cells of the base's hold repair stay in a copy, so that short paths from registers keep their delay
proc logic_is_delay {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# The gates between net and the endpoint iterm, in topological order from the net
proc logic_cone {net end} {
  set ahead [dict create]
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![logic_is_gate $inst] || [dict exists $ahead [$inst getName]]} continue
      dict set ahead [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend work [$out getNet]
        }
      }
    }
  }
  set behind [dict create]
  set work [list [$end getNet]]
  while {[llength $work]} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [logic_driver $current]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![dict exists $ahead [$inst getName]] || [dict exists $behind [$inst getName]]} continue
    dict set behind [$inst getName] $inst
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend work [$in getNet]
      }
    }
  }
  # Topological order: a gate comes after every gate of the cone that drives it
  set order {}
  set placed [dict create]
  set pending [dict keys $behind]
  while {[llength $pending]} {
    set left {}
    foreach name $pending {
      set inst [dict get $behind $name]
      set ready 1
      foreach in [$inst getITerms] {
        if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
        set driver [logic_driver [$in getNet]]
        if {$driver ne "" && [dict exists $behind [[$driver getInst] getName]] &&
            ![dict exists $placed [[$driver getInst] getName]]} {
          set ready 0
        }
      }
      if {$ready} {
        lappend order $inst
        dict set placed $name 1
      } else {
        lappend left $name
      }
    }
    if {[llength $left] == [llength $pending]} {
      error "a loop in the logic before [[$end getInst] getName]"
    }
    set pending $left
  }
  return $order
}

# Moves a pin from one net to another; an instance that the flow kept from its repairs (dont_touch) is freed for the
# edit and kept again
proc logic_move_pin {from_net to_net pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  set kept [expr {$inst ne "NULL" && [$inst isDoNotTouch]}]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  disconnect_pin $from_net $pin
  connect_pin $to_net $pin
  if {$kept} {
    $inst setDoNotTouch 1
  }
}

# EDITS
set logic_serial 0
proc logic_name {stem} {
  global logic_serial
  incr logic_serial
  return "${stem}_$logic_serial"
}

proc logic_place {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc logic_new_cell {master_name x y} {
  set name [logic_name eco_late]
  make_instance $name [lindex [get_lib_cells */$master_name] 0]
  logic_place $name $x $y
  return $name
}

proc logic_output_net {inst_name pin_name} {
  set net_name [logic_name eco_late_net]
  make_net $net_name
  connect_pin $net_name $inst_name/$pin_name
  return $net_name
}

# A tie cell's net for a constant, one of each value for a group, at the place given
proc logic_tie {ties value x y} {
  upvar $ties tie_nets
  if {![dict exists $tie_nets $value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set name [logic_new_cell $master $x $y]
    set pin [expr {$value ? "H" : "L"}]
    dict set tie_nets $value [logic_output_net $name $pin]
    incr ::logic_added
  }
  dict get $tie_nets $value
}

# Copies the cone with the late net at value; returns a dict from each old net of the cone to {const V} or {net NET}
proc logic_cofactor {late cone value map_name ties_name x y} {
  upvar $ties_name ties
  upvar $map_name map
  if {![dict exists $map [$late getName]]} {
    dict set map [$late getName] [list const $value]
  }
    foreach inst $cone {
    # A gate that an earlier endpoint of the group had copied already
    set out_names [lmap {pin function} [logic_master_outputs [[$inst getMaster] getName]] {
      set out_net [[$inst findITerm $pin] getNet]
      expr {$out_net eq "NULL" ? [continue] : [$out_net getName]}
    }]
    if {[llength $out_names] && [dict exists $map [lindex $out_names 0]]} continue
    set master_name [[$inst getMaster] getName]
    set inputs [dict create]
    foreach in [$inst getITerms] {
      if {![$in isInputSignal]} continue
      set net [$in getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/[[$in getMTerm] getName] has no net"
      }
      set key [$net getName]
      dict set inputs [[$in getMTerm] getName] [expr {[dict exists $map $key] ? [dict get $map $key] : [list net $key]}]
    }
    set copy ""
    foreach {pin function} [logic_master_outputs $master_name] {
      set out_net [[$inst findITerm $pin] getNet]
      if {$out_net eq "NULL"} continue
      set result [logic_reduce $function $inputs]
      if {$result eq "cell" || ([lindex $result 0] eq "net" && [logic_is_delay $inst])} {
        if {$copy eq ""} {
          lassign [$inst getLocation] cx cy
          set copy [logic_new_cell $master_name $cx $cy]
          incr ::logic_added
          dict for {in_pin value} $inputs {
            if {[lindex $value 0] eq "const"} {
              connect_pin [logic_tie ties [lindex $value 1] $x $y] $copy/$in_pin
            } else {
              connect_pin [lindex $value 1] $copy/$in_pin
              if {[lindex $value 1] ne [$late getName] && ![string match eco_late_net_* [lindex $value 1]]} {
                dict lappend ::logic_outside [lindex $value 1] $copy/$in_pin
              }
            }
          }
        }
        set result [list net [logic_output_net $copy $pin]]
      }
      dict set map [$out_net getName] $result
    }
  }
}

# The gate for L ? F1 : F0 into the endpoint, with the late net's complement made once for a group where it is needed.
# Returns the endpoint's old net.
proc logic_select {late late_bar_name f1 f0 end x y} {
  upvar $late_bar_name late_bar
  set end_pin [[$end getInst] getName]/[[$end getMTerm] getName]
  set old_net [[$end getNet] getName]
  set late_name [$late getName]
  if {$f1 eq $f0} {
    puts "take last: $end_pin does not depend on $late_name, left as it was"
    return ""
  }
  if {$f1 eq {const 1} && $f0 eq {const 0}} {
    set net $late_name
  } elseif {$f1 eq {const 0} && $f0 eq {const 1}} {
    set net [logic_late_bar late_bar $late_name $x $y]
  } else {
    if {$f1 eq {const 1}} {
      set gate [logic_new_cell OR2x2_ASAP7_75t_SL $x $y]
      connect_pin $late_name $gate/A
      connect_pin [lindex $f0 1] $gate/B
    } elseif {$f1 eq {const 0}} {
      set bar [logic_late_bar late_bar $late_name $x $y]
      set gate [logic_new_cell AND2x2_ASAP7_75t_SL $x $y]
      connect_pin $bar $gate/A
      connect_pin [lindex $f0 1] $gate/B
    } elseif {$f0 eq {const 0}} {
      set gate [logic_new_cell AND2x2_ASAP7_75t_SL $x $y]
      connect_pin $late_name $gate/A
      connect_pin [lindex $f1 1] $gate/B
    } elseif {$f0 eq {const 1}} {
      set bar [logic_late_bar late_bar $late_name $x $y]
      set gate [logic_new_cell OR2x2_ASAP7_75t_SL $x $y]
      connect_pin $bar $gate/A
      connect_pin [lindex $f1 1] $gate/B
    } else {
      set bar [logic_late_bar late_bar $late_name $x $y]
      set gate [logic_new_cell AO22x2_ASAP7_75t_SL $x $y]
      connect_pin $late_name $gate/A1
      connect_pin [lindex $f1 1] $gate/A2
      connect_pin $bar $gate/B1
      connect_pin [lindex $f0 1] $gate/B2
    }
    incr ::logic_added
    set net [logic_output_net $gate Y]
  }
  logic_move_pin $old_net $net $end_pin
  return $old_net
}

proc logic_late_bar {late_bar_name late_name x y} {
  upvar $late_bar_name late_bar
  if {$late_bar eq ""} {
    set inverter [logic_new_cell INVx2_ASAP7_75t_SL $x $y]
    connect_pin $late_name $inverter/A
    set late_bar [logic_output_net $inverter Y]
    incr ::logic_added
  }
  return $late_bar
}

# The complement of a late net drives every select of its group, which can spread over a whole channel's output
# registers, and one inverter for all of them switches slowly on that wire. The loads are cut in halves across their
# longer extent until a part has 12 at most, and each part gets its own inverter from the late net at its middle.
proc logic_inverter_size {loads} {
  expr {$loads <= 3 ? 3 : $loads <= 6 ? 4 : $loads <= 12 ? 6 : $loads <= 18 ? 8 : 11}
}

proc logic_split_loads {points} {
  if {[llength $points] <= 12} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [logic_split_loads [lrange $sorted 0 [expr {$half - 1}]]] [logic_split_loads [lrange $sorted $half end]]
}

proc logic_size_bar {late_bar} {
  if {$late_bar eq ""} return
  set block [ord::get_db_block]
  set net [$block findNet $late_bar]
  set driver [logic_driver $net]
  set inverter [[$driver getInst] getName]
  set late_name [[[[$block findInst $inverter] findITerm A] getNet] getName]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set parts [logic_split_loads $points]
  set first 1
  foreach part $parts {
    set xs [lmap point $part {lindex $point 1}]
    set ys [lmap point $part {lindex $point 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set master [lindex [get_lib_cells */INVx[logic_inverter_size [llength $part]]_ASAP7_75t_SL] 0]
    if {$first} {
      replace_cell [get_cells $inverter] $master
      logic_place $inverter $x $y
      set first 0
      continue
    }
    set name [logic_new_cell [get_name $master] $x $y]
    connect_pin $late_name $name/A
    set part_net [logic_output_net $name Y]
    incr ::logic_added
    foreach point $part {
      logic_move_pin $late_bar $part_net [lindex $point 0]
    }
  }
  puts "take last: complement of $late_name drives [llength $points] selects from [llength $parts] inverters"
}

# The late net's own loads spread as far as the complement's, and one repeater that drives them all switches slowly
# at the far ones. The loads are cut into parts of 12 at most as for the complement. The part nearest the driver stays
# on it, and every other part gets a buffer from the late net at its middle.
proc logic_buffer_size {loads} {
  expr {$loads <= 6 ? "4f" : "6f"}
}

proc logic_split_late {late_name} {
  set block [ord::get_db_block]
  set net [$block findNet $late_name]
  set driver [logic_driver $net]
  if {$driver eq ""} return
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set parts [logic_split_loads $points]
  if {[llength $parts] < 2} return
  set middles {}
  set nearest 0
  set nearest_distance ""
  foreach part $parts {
    set xs [lmap point $part {lindex $point 1}]
    set ys [lmap point $part {lindex $point 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest [llength $middles]
      set nearest_distance $distance
    }
    lappend middles [list $x $y]
  }
  set index 0
  foreach part $parts middle $middles {
    if {$index != $nearest} {
      lassign $middle x y
      set name [logic_new_cell BUFx[logic_buffer_size [llength $part]]_ASAP7_75t_SL $x $y]
      connect_pin $late_name $name/A
      set part_net [logic_output_net $name Y]
      incr ::logic_added
      foreach point $part {
        logic_move_pin $late_name $part_net [lindex $point 0]
      }
    }
    incr index
  }
  puts "take last: $late_name drives [llength $points] loads through [expr {[llength $parts] - 1}] buffers and its own part"
}

# The late net itself gains a select pin and a complement inverter for each rewritten end, on top of its old loads. A
# buffer that drives it (a port buffer or a repeater) is made stronger for them; a resize in place costs no budget.
proc logic_size_late {late_name} {
  set net [[ord::get_db_block] findNet $late_name]
  set driver [logic_driver $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+)} $master -> drive]} return
  set loads [expr {[llength [$net getITerms]] - 1}]
  set size [expr {$loads > 24 ? 16 : $loads > 12 ? 12 : 0}]
  if {$size <= $drive} return
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx${size}f_ASAP7_75t_SL] 0]
  $inst setDoNotTouch $kept
  puts "take last: [$inst getName] drives $late_name with $loads loads, $master made BUFx${size}f"
}

# The copies read registers' and other gates' nets beside the old logic, whose other loads may lie on late paths of
# their own (a register that also drives an output port). Where a net outside the copies gained loads from them, a
# buffer at those loads' middle takes them over, so that the net's old loads see about the load that they saw before.
proc logic_isolate {outside_loads} {
  set block [ord::get_db_block]
  set buffers 0
  dict for {net_name pins} $outside_loads {
    set pins [lsort -unique $pins]
    set net [$block findNet $net_name]
    # A net that the copies load with two pins or more
    if {$net eq "NULL" || [llength $pins] < 2} continue
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[$block findInst [file dirname $pin]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    set cell [expr {[llength $pins] <= 4 ? "BUFx2_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex [get_lib_cells */$cell] 0] -location [list $x $y] \
      -buffer_name eco_late_iso -net_name eco_late_iso
    incr buffers
    incr ::logic_added
  }
  return $buffers
}

# Removes gates whose outputs nothing reads any more, starting from the nets given, with their nets
proc logic_sweep {net_names} {
  set block [ord::get_db_block]
  set removed 0
  set work $net_names
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [logic_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![logic_is_gate $inst]} continue
    set read 0
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      if {[llength [[$out getNet] getITerms]] > 1 || [llength [[$out getNet] getBTerms]]} {
        set read 1
      }
    }
    if {$read} continue
    set inputs {}
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend inputs [[$in getNet] getName]
      }
    }
    set outputs {}
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend outputs [[$out getNet] getName]
      }
    }
    $inst setDoNotTouch 0
    delete_instance [get_cells [$inst getName]]
    foreach out $outputs {
      delete_net [get_nets $out]
    }
    incr removed
    lappend work {*}$inputs
  }
  return $removed
}

# STEP 1: DELAY BUFFERS OF THE BASE'S HOLD REPAIR ON LATE INPUT PATHS
proc logic_late_ends {margin_ps} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $margin_ps] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port] && [string match tp_* [get_full_name $start]]} {
      lappend ends $end
    }
  }
  return $ends
}

proc logic_path_pins {end} {
  set pins [[$end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [get_property $end endpoint]]} {
    set pins [lreverse $pins]
  }
  return $pins
}

proc logic_worst_hold_through {net_name} {
  set paths [find_timing_paths -through [get_nets $net_name] -path_delay min -group_path_count 1]
  expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e30}
}

# A cell of another drive in place, for an instance that the flow may keep from its repairs (dont_touch)
proc logic_replace {name cell_name} {
  set inst [[ord::get_db_block] findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [lindex [get_lib_cells */$cell_name] 0]
  $inst setDoNotTouch $kept
}

proc logic_drive {cell_name} {
  if {![regexp {x(\d+)(p\d+)?(f?)_ASAP7} $cell_name -> size fraction fast]} {
    return 0
  }
  expr {$size + ($fast eq "f" ? 0.5 : 0)}
}

set logic_stronger [dict create]
proc logic_remove_delays {margin_ps hold_margin_ps} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  set candidates {}
  foreach end [logic_late_ends $margin_ps] {
    foreach pin [logic_path_pins $end] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      set inst_name [get_full_name [$pin instance]]
      if {$inst_name in $candidates} continue
      if {[string match hold* $inst_name]} {
        lappend candidates $inst_name
        continue
      }
      # A buffer right behind another buffer, which drives it alone: the first takes over the second's loads and,
      # where the second was stronger, its cell
      set inst [$block findInst $inst_name]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set in_net [[$inst findITerm A] getNet]
      set driver [logic_driver $in_net]
      if {$driver eq "" || [llength [$in_net getITerms]] != 2 || [llength [$in_net getBTerms]]} continue
      set first [$driver getInst]
      if {![regexp {^BUF} [[$first getMaster] getName]]} continue
      lassign [$first getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) < 6000} {
        lappend candidates $inst_name
        dict set ::logic_stronger $inst_name [list [$first getName] [[$inst getMaster] getName]]
      }
    }
  }
  foreach inst_name $candidates {
    if {1} {
      set inst [$block findInst $inst_name]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB)} $master_name]} continue
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$out_net getBTerms]]} continue
      lassign [$inst getLocation] x y
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {$iterm ne [$inst findITerm Y]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set in_name [$in_net getName]
      set out_name [$out_net getName]
      foreach load $loads {
        logic_move_pin $out_name $in_name $load
      }
      $inst setDoNotTouch 0
      delete_instance [get_cells $inst_name]
      delete_net [get_nets $out_name]
      set grown ""
      if {[dict exists $::logic_stronger $inst_name]} {
        lassign [dict get $::logic_stronger $inst_name] first_name second_cell
        set first [$block findInst $first_name]
        set first_cell [expr {$first eq "NULL" ? "" : [[$first getMaster] getName]}]
        if {$first_cell ne "" && [logic_drive $second_cell] > [logic_drive $first_cell]} {
          logic_replace $first_name $second_cell
          set grown [list $first_name $first_cell]
        }
      }
      if {[logic_worst_hold_through $in_name] < $hold_margin_ps} {
        if {$grown ne ""} {
          logic_replace {*}$grown
        }
        # Put back: a buffer of the same cell before the same loads
        insert_buffer -load_pins [get_pins $loads] -buffer_cell [lindex [get_lib_cells */$master_name] 0] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_kept -net_name eco_hold_kept
        incr kept
      } else {
        incr removed
      }
    }
  }
  puts [format "buffers: %d delay and back-to-back buffers removed from late input paths, %d kept for hold; worst setup %.1f ps, hold %.1f ps" \
    $removed $kept [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return $removed
}

# STEP 2: THE LATE NET TAKEN LAST
proc logic_late_net {end} {
  set block [ord::get_db_block]
  foreach pin [logic_path_pins $end] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {![logic_is_gate $inst]} {
      return ""
    }
    return [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  }
  return ""
}

# The registers whose next-state logic was rewritten: each rewritten register, and every register that a rewritten
# clock gate clocks, through the clock buffers behind it
proc logic_write_ends {path} {
  set registers [dict create]
  foreach inst $::logic_ends {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
      continue
    }
    set work [list [[$inst findITerm GCLK] getNet]]
    while {[llength $work]} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[logic_is_gate $load]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend work [$out getNet]
            }
          }
        } else {
          dict set registers [$load getName] 1
        }
      }
    }
  }
  set channel [open $path w]
  puts $channel "# Written by eco/logic.tcl: the registers whose next-state logic the late inputs taken last rewrote"
  foreach name [lsort [dict keys $registers]] {
    puts $channel $name
  }
  close $channel
  puts "take last: [dict size $registers] registers with rewritten logic listed in $path"
}

proc logic_take_last {margin_ps max_cells} {
  set block [ord::get_db_block]
  # Late ends in order of slack, worst first, with the late net and the gates on the worst path from it
  set ends {}
  foreach end [logic_late_ends $margin_ps] {
    set late [logic_late_net $end]
    if {$late eq ""} continue
    set end_pin [get_property $end endpoint]
    set end_iterm [[$block findInst [get_full_name [$end_pin instance]]] findITerm [get_property $end_pin lib_pin_name]]
    set count 0
    foreach pin [logic_path_pins $end] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {![logic_is_gate $inst] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      incr count
    }
    # With fewer than two gates after the late net, a select gate gains nothing
    if {$count >= 2} {
      lappend ends [list [$late getName] $end_iterm]
    }
  }
  # Each late net's ends together, the late nets in order of their worst end, so that a late net is done whole
  # before the next one starts
  set grouped [dict create]
  foreach entry $ends {
    dict lappend grouped [lindex $entry 0] $entry
  }
  set ends [concat {*}[dict values $grouped]]
  set ::logic_outside [dict create]
  set state [dict create]
  set changed 0
  set old_nets {}
  foreach entry $ends {
    lassign $entry late_name end
    set late [$block findNet $late_name]
    if {![dict exists $state $late_name]} {
      dict set state $late_name [dict create ties {} late_bar "" map0 {} map1 {}]
    }
    set ties [dict get $state $late_name ties]
    set late_bar [dict get $state $late_name late_bar]
    set map0 [dict get $state $late_name map0]
    set map1 [dict get $state $late_name map1]
    set cone [logic_cone $late $end]
    set fresh 0
    foreach inst $cone {
      set out_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$out_net ne "NULL" && ![dict exists $map1 [$out_net getName]]} {
        incr fresh
      }
    }
    # A bound on what one endpoint may add: two copies of what its group has not copied yet, the gate and the ties
    if {$::logic_added + 2 * $fresh + 4 > $max_cells} {
      puts "take last: cell bound reached, [[$end getInst] getName] left as it was"
      continue
    }
    lassign [[$end getInst] getLocation] x y
    logic_cofactor $late $cone 1 map1 ties $x $y
    logic_cofactor $late $cone 0 map0 ties $x $y
    set f1 [dict get $map1 [[$end getNet] getName]]
    set f0 [dict get $map0 [[$end getNet] getName]]
    set old_net [logic_select $late late_bar $f1 $f0 $end $x $y]
    if {$old_net ne ""} {
      lappend old_nets $old_net
      lappend ::logic_ends [$end getInst]
      incr changed
    }
    dict set state $late_name [dict create ties $ties late_bar $late_bar map0 $map0 map1 $map1]
  }
  dict for {late_name entry} $state {
    logic_size_bar [dict get $entry late_bar]
    logic_size_late $late_name
  }
  set removed [logic_sweep $old_nets]
  # Loads of swept gates are gone from the outside nets; the copies' loads stay
  set isolated [logic_isolate $::logic_outside]
  foreach late_name [dict keys $state] {
    logic_split_late $late_name
  }
  puts [format "take last: %d endpoints on %d late nets, %d cells added with %d buffers before the copies' loads,\
    %d old gates removed; worst setup %.1f ps, hold %.1f ps" $changed [dict size $state] $::logic_added $isolated \
    $removed [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before [eco_cells]
eco_extract $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
eco_report "before the logic changes"
eco_route_begin
set logic_added 0
set logic_ends {}
logic_remove_delays $::env(ECO_LOGIC_MARGIN) $::env(ECO_HOLD_MARGIN)
# The nets that the removed buffers joined are routed and extracted before the late ends are read again
set locked [eco_hold_others $before]
eco_route_finish
eco_release $locked
eco_report "after the delay buffers"
eco_route_begin
logic_take_last $::env(ECO_LOGIC_MARGIN) $::env(ECO_LOGIC_CELLS)
eco_report "after the logic changes, on the old wires"

set locked [eco_hold_others $before]
eco_route_finish
eco_release $locked
eco_report "after the logic changes"
eco_report_changes "logic" $before [eco_cells]
logic_write_ends $::env(ECO_LOGIC_ENDS)
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

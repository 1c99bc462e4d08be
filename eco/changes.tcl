# Cells of the top as a dict from name to master and place, and the difference of two such dicts: the cells that were
# added, removed, resized or moved. Fill, decap and tap cells are left out, and so are the lanes, which never change.
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc eco_report_changes {label before after} {
  set changes [eco_changes $before $after]
  puts [format "%s: %d cells of the top before, %d added, %d removed, %d resized, %d moved" $label [dict size $before] \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]]]
  return $changes
}

# Locks every placed cell of the top that has not changed since before, so that legalization moves only the ECO's own
# cells into free sites (and fillers out of their way), and returns the locked cells for eco_release.
proc eco_hold_others {before} {
  set changes [eco_changes $before [eco_cells]]
  set changed [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      dict set changed $name 1
    }
  }
  set locked {}
  dict for {name entry} $before {
    if {[dict exists $changed $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "held [llength $locked] unchanged cells in place, [dict size $changed] changed cells free"
  return $locked
}

proc eco_release {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

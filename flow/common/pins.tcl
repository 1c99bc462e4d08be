# NORTH EDGE PINS
# The order of the pins comes from the level's pin order file, west to east in groups. Pins use every other track of
# their layer, so that a moved bus finds free tracks between them.

# Returns the groups of the order file in order, each as its name, its layer and its ports.
proc read_pin_order {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set groups {}
  set named {}
  set header {}
  foreach line $lines {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$header ne "order,port,group,side,layer"} {
        error "$file: header '$header' is not order,port,group,side,layer"
      }
      continue
    }
    lassign [split $line ,] order port group side layer
    if {$side ne "north"} {
      error "$file: $port is on the $side edge, and pins are placed on the north edge only"
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "$file: $port matches no port of [$block getName]"
    }
    if {[dict exists $named $port]} {
      error "$file: $port is named twice"
    }
    dict set named $port 1
    if {[llength $groups] && [lindex $groups end 0] eq $group} {
      if {[lindex $groups end 1] ne $layer} {
        error "$file: group $group mixes the layers [lindex $groups end 1] and $layer"
      }
      lset groups end 2 [concat [lindex $groups end 2] [list $port]]
    } else {
      if {[lsearch -exact -index 0 $groups $group] >= 0} {
        error "$file: group $group is split"
      }
      lappend groups [list $group $layer [list $port]]
    }
  }

  set absent {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $named [$bterm getName]]} {
      lappend absent [$bterm getName]
    }
  }
  if {[llength $absent]} {
    error "$file lacks the ports: $absent"
  }
  return $groups
}

proc pin_slot {layer} {
  set block [ord::get_db_block]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] origin count step
  list [ord::dbu_to_microns $origin] [expr {2 * [ord::dbu_to_microns $step]}]
}

# Places the ports from the first free pin slot at or east of x (um), and returns the x beyond the last one.
proc place_north {names layer x} {
  lassign [pin_slot $layer] origin step
  set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set slot [expr {int(ceil(($x - $origin) / $step))}]
  foreach name $names {
    set location [list [expr {$origin + $slot * $step}] $top]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr slot
  }
  return [expr {$origin + $slot * $step}]
}

# Centres a group of ports on x, but starts it no further west than least.
proc place_north_centred {names layer x {least 0}} {
  lassign [pin_slot $layer] origin step
  return [place_north $names $layer [expr {max($x - [llength $names] * $step / 2, $least)}]]
}

proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "Ports without a place: $loose"
  }
}

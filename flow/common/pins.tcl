# NORTH EDGE PINS
# Ports are placed in groups on the north edge, on every other track of the pin layer, so that a moved bus finds free
# tracks between them.
set ::pin_layer M5

proc ports_in_order {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Places the ports from the first free pin track at or east of x (um), and returns the x beyond the last one.
proc place_north {names x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::pin_layer]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set origin [ord::dbu_to_microns $origin]
  set step [expr {2 * [ord::dbu_to_microns $step]}]
  set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set slot [expr {int(ceil(($x - $origin) / $step))}]
  foreach name $names {
    set location [list [expr {$origin + $slot * $step}] $top]
    place_pin -pin_name $name -layer $::pin_layer -location $location -force_to_die_boundary
    incr slot
  }
  return [expr {$origin + $slot * $step}]
}

# Centres a group of ports on x, but starts it no further west than least.
proc place_north_centred {names x {least 0}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::pin_layer]
  set step [expr {2 * [ord::dbu_to_microns [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2]]}]
  return [place_north $names [expr {max($x - [llength $names] * $step / 2, $least)}]]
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

# BLOCK PINS
# The pins follow constraints/sas_link.pins.csv. A lane column's groups run on without a gap from the column's west
# edge, the clock, reset and scan group is centred on the middle of the edge, and the AHB-Lite group ends a channel's
# width short of the east edge.
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/sas_link/geometry.tcl
lassign [die_size] width
set order [read_pin_order $::env(PROJECT_DIR)/constraints/sas_link.pins.csv]

proc group_size {order name} {
  set group [lsearch -exact -index 0 -inline $order $name]
  if {$group eq ""} {
    error "The pin order has no group $name"
  }
  llength [lindex $group 2]
}

# GROUP STARTS
set starts {}
for {set column 0} {$column < [lane_count] / 2} {incr column} {
  group_size $order serdes$column
  dict set starts serdes$column [lindex [lane_origin $column] 0]
}
lassign [pin_slot [lindex $order 0 1]] origin step
dict set starts control [expr {$width / 2 - $step / 2 * [group_size $order control]}]
dict set starts ahb [expr {$width - $::lane_channel - $step * [group_size $order ahb]}]

# RUNS
# A group without a start of its own follows the group before it in the file.
set runs {}
foreach group $order {
  lassign $group name layer ports
  if {[dict exists $starts $name]} {
    lappend runs [list $name [dict get $starts $name] $layer $ports]
  } elseif {![llength $runs]} {
    error "Pin group $name has no start and no group before it"
  } elseif {[lindex $runs end 2] ne $layer} {
    error "Pin group $name is on $layer, the group before it on [lindex $runs end 2]"
  } else {
    lset runs end 3 [concat [lindex $runs end 3] $ports]
  }
}

set east 0
foreach run $runs {
  lassign $run name x layer ports
  if {$x < $east} {
    error [format "Pin group %s starts at %.3f um, before the pins west of it end at %.3f um" $name $x $east]
  }
  set east [place_north $ports $layer $x]
}
if {$east > $width - $::lane_margin} {
  error "Block pins run past the east edge to $east um"
}
check_pins_placed

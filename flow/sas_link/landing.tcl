# ECO LANDING STRIPS
# The I/O ECO revision moves the pins of transport channels 2 and 3 west by ECO_PIN_SHIFT um and puts a port cell under
# each moved pin. Where a channel lands over dense logic of the base, its port cells spread far and the router cannot
# bring its nets down, so the base keeps a strip under each landing span free of cells. The ECO removes these blockages
# before it places its port cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_depth 10.0
set strip_margin 2.0
foreach channel {2 3} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![string match "tp_*${channel}_*" [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  if {$low eq ""} {
    error "no pins of transport channel $channel"
  }
  set x1 [expr {$low - $::env(ECO_PIN_SHIFT) - $strip_margin}]
  set x2 [expr {$high - $::env(ECO_PIN_SHIFT) + $strip_margin}]
  set y2 [expr {[$core yMax] / double($dbu)}]
  create_blockage -region [list $x1 [expr {$y2 - $strip_depth}] $x2 $y2] -soft
  puts "ECO landing strip of channel $channel: x $x1 to $x2 um, $strip_depth um deep"
}

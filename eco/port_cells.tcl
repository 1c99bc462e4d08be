# For every signal port of an ECO step's database, ECO_INPUT, the cell on its net nearest to its pin, into
# PORT_CELLS_REPORT, and each port whose nearest cell lies over 8 um from its pin (Manhattan, pin centre to cell
# origin) printed as FAR
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(PORT_CELLS_REPORT) w]
puts $report "# port, direction, distance from the pin to the nearest cell on its net in um, that cell, its master"
set far 0
set unread 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x / 1000.0 - $pin_x) + abs($y / 1000.0 - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
  }
  if {$nearest eq ""} {
    puts $report "[$bterm getName] [$bterm getIoType] none"
    incr unread
    continue
  }
  puts $report [format "%s %s %.1f %s %s" [$bterm getName] [$bterm getIoType] {*}$nearest]
  if {[lindex $nearest 0] > 8} {
    puts [format "FAR %s %s %.1f um %s %s" [$bterm getName] [$bterm getIoType] {*}$nearest]
    incr far
  }
}
close $report
puts "port cells: $ports ports, $far with the nearest cell over 8 um from the pin, $unread with no cell"

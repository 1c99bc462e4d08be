# SRAMS
# The four SRAMs stand upright along the south edge, centred. Each unit's pair faces a logic channel, the west one
# mirrored (MY) so that its pins, on its west edge at R0, face east. A channel leaves 14 um of rows between the halos,
# which is what the tap rule needs.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 4} {
  error "A lane needs four SRAMs, found [llength $srams]: $srams"
}

# Pairs are the SRAMs of one unit, which is the first part of their names.
set pairs {}
foreach name [lsort -dictionary $srams] {
  dict lappend pairs [lindex [split $name ./] 0] $name
}
if {[dict size $pairs] != 2} {
  error "The SRAMs do not fall into two units of two: $pairs"
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set halo 0.54
set channel [expr {14.04 + 2 * $halo}]
set pair_width [expr {2 * $sram_width + $channel}]

# Pairs stand 12 strap pitches apart, so that the power grid can put a strap of each rail just inside both ends of
# every channel's rows. A row end that lay 2 um past the last strap, with two clock buffers on it, set the lane's
# worst drop.
set strap_pitch 2.7
set pair_pitch [expr {12 * $strap_pitch}]
if {$pair_pitch < $pair_width} {
  error "SRAM pairs of $pair_width um do not fit at a pitch of $pair_pitch um"
}
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Sites are 0.054 um wide and M4 tracks 0.048 um apart, which the SRAM pins follow in y. In x, the pins' edge must
# stand 0.018 um past an M5 track (tracks at 0.012 + 0.048 k), or the router finds no clean via onto the 24 nm pins.
# At 0.002 um past a track the first pair's pins were left with spacing faults on M4 and V4. Each pair moves east by up
# to 47 nm until its pins line up so.
proc pins_aligned {x width} {
  set edge [expr {round(($x + $width) * 1000)}]
  expr {($edge - 30) % 48 == 0}
}

# An R0 SRAM's pins are on its west edge, which must stand 0.018 um short of a track, as the mirror of the MY one. With
# the east SRAM placed at whole tracks from the west one, no track lay on its pins, and the router reached a pin
# inside a supply rail's band from the track east of it, into the rail.
proc pins_aligned_west {x} {
  expr {(round($x * 1000) + 6) % 48 == 0}
}

set x [expr {$core_x + round(($core_width - 2 * $pair_width) / 2 / 0.054) * 0.054}]
set y [expr {ceil($core_y / 0.048) * 0.048}]
dict for {unit names} $pairs {
  lassign $names west east
  set pair_x $x
  while {![pins_aligned $x $sram_width]} {
    set x [expr {round($x * 1000 + 1) / 1000.0}]
  }
  set east_x [expr {$x + $sram_width + $channel}]
  while {![pins_aligned_west $east_x]} {
    set east_x [expr {round($east_x * 1000 + 1) / 1000.0}]
  }
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
  puts [format "SRAM pair %s at x %.3f: %s MY, %s R0 at x %.3f" $unit $x $west $east $east_x]

  # A quarter of the pins lie inside the band of a supply rail, which ends 24 nm inside the SRAM. A via on the pin's
  # own track left the M4 enclosure too close to the rail, so M5 is barred over the pin column and the router reaches
  # each pin by an M4 stub from the channel.
  set m5 [[ord::get_db_tech] findLayer M5]
  set top [expr {$y + [ord::dbu_to_microns [$master getHeight]]}]
  set pin_edge [expr {$x + $sram_width}]
  odb::dbObstruction_create $block $m5 [ord::microns_to_dbu [expr {$pin_edge - 0.048}]] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu [expr {$pin_edge + 0.006}]] [ord::microns_to_dbu $top]
  odb::dbObstruction_create $block $m5 [ord::microns_to_dbu [expr {$east_x - 0.006}]] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu [expr {$east_x + 0.048}]] [ord::microns_to_dbu $top]
  set x [expr {$pair_x + $pair_pitch}]
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5, which are the lane's supply pins. The top reaches them with via stacks from its M8
# straps, so M6 and M7 stay free for its signals. Straps every 2.7 um keep the SRAMs' drop inside the lane's 0.5%, where
# 5.4 um gave 0.52% on VDD and 0.57% on VSS.
# The SRAM pairs stand a whole number of strap pitches apart, so one offset puts a VDD and VSS strap just inside both
# ends of every channel's rows. Rails are 0.018 um wide and drop about 3 mV a um under a clock buffer, so a row end
# must not reach past its last strap.
set strap_pitch 2.7
set strap_width 0.12
set strap_spacing 0.072
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set row_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend row_ends [list west [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]]
  } else {
    lappend row_ends [list east [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]]
  }
}
set first_end [lindex [lsort -real -index 1 [lsearch -all -inline -index 0 $row_ends west]] 0 1]
set strap_offset [expr {fmod($first_end + 0.15 - $core_x, $strap_pitch)}]
set pair_span [expr {2 * $strap_width + $strap_spacing}]
foreach entry $row_ends {
  lassign $entry side end
  set phase [expr {fmod($end - $core_x - $strap_offset + $strap_width / 2 + 100 * $strap_pitch, $strap_pitch)}]
  if {$side eq "west"} {
    set inside [expr {$strap_pitch - $phase}]
  } else {
    set inside [expr {$phase - $pair_span}]
  }
  if {$inside < 0.05 || $inside > 0.5} {
    error [format "Channel row end at %.3f um stands %.3f um from its last strap pair" $end $inside]
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAMs' M4 rails run east-west under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0.54
add_pdn_connect -grid sram -layers {M4 M5}

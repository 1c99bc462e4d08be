# BLOCK GEOMETRY
# Lanes stand in two rows with 10 um channels between them and round them, under a 40 um strip for the top's own logic.
# Lane corners sit on multiples of 0.432 um in x, where sites (0.054) and M5 tracks (0.048) meet, so that the lanes'
# pins land on the top's tracks, and on whole rows (0.27) in y.
set ::lane_channel 10.0
set ::lane_strip 40.0
set ::lane_margin 1.08

proc lane_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sas_lane"} {
      incr count
    }
  }
  return $count
}

proc lane_size {} {
  set master [[ord::get_db] findMaster sas_lane]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Lane l stands in column l mod columns; the first columns lanes form the front row, under the strip.
proc lane_origin {lane} {
  lassign [lane_size] width height
  set columns [expr {[lane_count] / 2}]
  set x0 [snap_up [expr {$::lane_margin + $::lane_channel}] 0.432]
  set step_x [snap_up [expr {$width + $::lane_channel}] 0.432]
  set y0 [snap_up [expr {$::lane_margin + $::lane_channel}] 0.27]
  set step_y [snap_up [expr {$height + $::lane_channel}] 0.27]
  set row [expr {$lane < $columns ? 1 : 0}]
  list [expr {$x0 + ($lane % $columns) * $step_x}] [expr {$y0 + $row * $step_y}]
}

proc die_size {} {
  lassign [lane_size] width height
  set columns [expr {[lane_count] / 2}]
  lassign [lane_origin 0] front_x front_y
  lassign [lane_origin [expr {$columns - 1}]] east_x
  list [expr {$east_x + $width + $front_x}] [snap_up [expr {$front_y + $height + $::lane_strip}] 0.27]
}
